diff -ruN a/tb/lpa_tb.sv b/tb/lpa_tb.sv
--- a/tb/lpa_tb.sv	2026-12-24 08:21:29.137428271 +0000
+++ b/tb/lpa_tb.sv	2026-12-24 09:09:35.956483894 +0000
@@ -6,9 +6,9 @@
 
   // Case streams
   localparam int RECORDS_MAX = 16384;
-  localparam int SURF_MAX = 8192;
-  localparam int FRAG_MAX = 16384;
-  localparam int PIX_MAX = 8192;
+  localparam int SURF_MAX = 16384;
+  localparam int FRAG_MAX = 69632;
+  localparam int PIX_MAX = 16384;
   localparam int DROPS_MAX = 64;
   localparam int PALETTE_MAX = 64;
   localparam int TILES_MAX = SURF_MAX / QUADS;
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_STATUS = 12'h004;
   localparam logic [11:0] REG_BIST_RESULT = 12'h008;
   localparam logic [11:0] REG_DROPS = 12'h010;
+  localparam logic [11:0] REG_TILE_DROPS = 12'h020;
   localparam logic [11:0] REG_PALETTE = 12'h100;
 
   localparam int STATUS_IDLE = 4;
@@ -59,6 +60,13 @@
   localparam int DRAIN_LIMIT = (RESOLVE_CHANNELS == 3) ? QUADS : 3 * QUADS;
   localparam int SWITCH_MARGIN = 48;
 
+  // Tile drop counts
+  localparam logic [15:0] TILE_COUNT_MAX = 16'hffff;
+  localparam int COPIES_MAX = 1024;
+  localparam int MODEL_COUNT = 0;
+  localparam int MODEL_COMPARE = 1;
+  localparam int MODEL_FILL = 2;
+
   // Inputs change a little after the edge, because the design's clocks pass through a cell
   localparam real DRIVE_DELAY = 1.0;
 
@@ -214,6 +222,23 @@
   int          probe_age_max;
   int          hclk_since_reset = 0;
 
+  // Reference merge of the bench's own fragments
+  int          tile_drops_expected [TILES_MAX][LANES];
+  logic [31:0] model_slots [LANES][QUADS][2];
+  logic [47:0] model_palette [CLASSES];
+
+  // TILE_DROPS as they may stand: one copy for each drain since the release of rst_n. A copy cannot come
+  // before its tile's frag_last is taken and must come before its first quad is offered.
+  logic [15:0] copy_counts [COPIES_MAX][LANES];
+  realtime     copy_offered_time [COPIES_MAX];
+  int          copies_possible = 0;
+  int          copies_done = 0;
+  int          copies_checked = 0;
+  int          tiles_offered = 0;
+  int          main_reset_falls = 0;
+  bit          tile_watch = 0;
+  int          tile_reads = 0;
+
   // Design
   lpa_top dut (
     .clk          (clk),
@@ -526,6 +551,154 @@
     end
   endtask
 
+  // Reference merge and resolve
+  function automatic longint weakness(logic [31:0] slot);
+    return longint'(slot[19:0]) * longint'($countones(slot[31:24]));
+  endfunction
+
+  // Returns 1 when the lane drops a fragment, the new one or the weaker slot it replaces
+  function automatic bit model_fragment(int tile, logic [63:0] fragment, output int lane);
+    logic [9:0]  pixel;
+    int          quad;
+    logic [7:0]  mask;
+    logic [3:0]  color_class;
+    logic [19:0] intensity;
+    logic [31:0] surface;
+    logic [20:0] total;
+    int          weaker;
+    pixel = fragment[61:52];
+    lane = int'({pixel[5], pixel[0]});
+    quad = int'({pixel[9:6], pixel[4:1]});
+    mask = fragment[51:44];
+    color_class = fragment[19:16];
+    intensity = 20'(fragment[15:0]);
+    surface = surf_beats[tile * QUADS + quad][SURF_BITS*lane +: SURF_BITS];
+    if (surface[23:0] < fragment[43:20]) mask &= ~surface[31:24];
+    if (mask == 0) return 0;
+
+    for (int slot = 0; slot < 2; slot++) begin
+      if (model_slots[lane][quad][slot] != 0 && model_slots[lane][quad][slot][23:20] == color_class) begin
+        total = 21'(model_slots[lane][quad][slot][19:0]) + 21'(intensity);
+        model_slots[lane][quad][slot] = {model_slots[lane][quad][slot][31:24] | mask, color_class,
+                                         total[20] ? 20'hfffff : total[19:0]};
+        return 0;
+      end
+    end
+    for (int slot = 0; slot < 2; slot++) begin
+      if (model_slots[lane][quad][slot] == 0) begin
+        model_slots[lane][quad][slot] = {mask, color_class, intensity};
+        return 0;
+      end
+    end
+
+    weaker = (weakness(model_slots[lane][quad][0]) <= weakness(model_slots[lane][quad][1])) ? 0 : 1;
+    if (longint'(intensity) * longint'($countones(mask)) > weakness(model_slots[lane][quad][weaker])) begin
+      model_slots[lane][quad][weaker] = {mask, color_class, intensity};
+    end
+    return 1;
+  endfunction
+
+  function automatic logic [191:0] model_quad(int quad);
+    logic [191:0] value;
+    logic [31:0]  slot;
+    longint       total;
+    value = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int channel = 0; channel < 3; channel++) begin
+        total = 0;
+        for (int index = 0; index < 2; index++) begin
+          slot = model_slots[lane][quad][index];
+          if (slot != 0) begin
+            total += longint'(model_palette[slot[23:20]][CHANNEL_BITS*channel +: CHANNEL_BITS])
+                     * longint'(slot[19:0]) * longint'($countones(slot[31:24]));
+          end
+        end
+        total = total >> 19;
+        value[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS] = (total > 64'hffff) ? 16'hffff : 16'(total);
+      end
+    end
+    return value;
+  endfunction
+
+  // Each tile's drops in every lane. The quads are compared with the case's (MODEL_COMPARE) or become the
+  // expected ones (MODEL_FILL), and the case's drop records must agree with the tiles' sums.
+  function automatic void model_case(int mode, string what);
+    int          lane;
+    int          tile;
+    int          wrong_quads;
+    longint      sums [LANES];
+    logic [191:0] quad_value;
+    for (int index = 0; index < CLASSES; index++) model_palette[index] = '0;
+    for (int index = 0; index < palette_total; index++) begin
+      model_palette[palette_class[index]] = {palette_b[index][15:0], palette_rg[index]};
+    end
+    if (mode == MODEL_FILL) own_pack();
+    wrong_quads = 0;
+    for (tile = 0; tile < tiles_total; tile++) begin
+      for (lane = 0; lane < LANES; lane++) begin
+        tile_drops_expected[tile][lane] = 0;
+        for (int quad = 0; quad < QUADS; quad++) model_slots[lane][quad] = '{'0, '0};
+      end
+      for (int entry = 2 * frag_tile_start[tile]; entry < 2 * frag_tile_start[tile + 1]; entry++) begin
+        if (frag_beats[entry / 2][128 + entry % 2]
+            && model_fragment(tile, frag_beats[entry / 2][64*(entry % 2) +: 64], lane)) begin
+          tile_drops_expected[tile][lane]++;
+        end
+      end
+      for (int quad = 0; quad < QUADS && mode != MODEL_COUNT; quad++) begin
+        quad_value = model_quad(quad);
+        if (mode == MODEL_FILL) begin
+          pix_beats[tile * QUADS + quad] = {quad == QUADS - 1, quad_value};
+        end else if (pix_beats[tile * QUADS + quad][191:0] !== quad_value) begin
+          wrong_quads++;
+        end
+      end
+    end
+    if (wrong_quads != 0) begin
+      error($sformatf("%s: the bench's merge gives %0d quads unlike the case's", what, wrong_quads));
+    end
+
+    // Drop records count from the start of the case
+    for (int index = 0; index < drops_total; index++) begin
+      for (lane = 0; lane < LANES; lane++) begin
+        sums[lane] = 0;
+        for (tile = 0; tile < drops_position[index] / QUADS; tile++) sums[lane] += tile_drops_expected[tile][lane];
+        if (sums[lane] > 64'hffff_ffff) sums[lane] = 64'hffff_ffff;
+        if (mode == MODEL_FILL) begin
+          drops_values[index][32*lane +: 32] = 32'(sums[lane]);
+        end else if (drops_values[index][32*lane +: 32] !== 32'(sums[lane])) begin
+          error($sformatf("%s: the bench's merge gives lane %0d %0d drops by pixel beat %0d, the case %0d", what, lane,
+                          sums[lane], drops_position[index], drops_values[index][32*lane +: 32]));
+        end
+      end
+    end
+  endfunction
+
+  // One server runs the reference for every caller, so its body is elaborated once
+  int    model_requests = 0;
+  int    model_served = 0;
+  int    model_mode;
+  string model_what;
+
+  task automatic run_model(input int mode, input string what);
+    model_mode = mode;
+    model_what = what;
+    model_requests++;
+    wait (model_served == model_requests);
+  endtask
+
+  int    own_kind;
+  int    own_count_wanted;
+
+  initial begin : model_server
+    forever begin
+      wait (model_served != model_requests);
+      if (model_mode == MODEL_FILL) own_build(own_kind, own_count_wanted);
+      model_case(model_mode, model_what);
+      model_served++;
+    end
+  end
+
   // Case files
   task automatic load_case(input string name);
     string path;
@@ -602,6 +775,7 @@
     end
     $display("case %s: %0d tiles, %0d fragment beats, %0d drop checks", name, tiles_total, frag_total,
              drops_total);
+    run_model(MODEL_COMPARE, name);
   endtask
 
   // Surface source
@@ -667,6 +841,12 @@
     end
     frag_window_fragments += beat[128] + beat[129];
     if (beat[130]) begin
+      copies_possible++;
+      for (int lane = 0; lane < LANES; lane++) begin
+        copy_counts[copies_possible % COPIES_MAX][lane] =
+          (tile_drops_expected[frag_tiles_done][lane] > int'(TILE_COUNT_MAX)) ? TILE_COUNT_MAX
+                                                                            : 16'(tile_drops_expected[frag_tiles_done][lane]);
+      end
       frag_tiles_done++;
       frag_cycles_total += cycle - frag_window_start + 1;
       frag_fragments_total += frag_window_fragments;
@@ -796,7 +976,15 @@
       drops_due = 0;
       tiles_opened = 0;
       tiles_closed = 0;
+      tiles_offered = 0;
     end else begin
+      // Before the first reset the block's outputs mean nothing; a start state with pix_valid high would count
+      // a tile here that the reset does not take back
+      if (rst_n && main_reset_falls > 0 && pix_valid === 1'b1 && pix_seen == QUADS * tiles_offered) begin
+        tiles_offered++;
+        copies_done++;
+        copy_offered_time[copies_done % COPIES_MAX] = $realtime;
+      end
       if (checks_enabled && pix_valid && pix_ready) begin
         pixel_taken();
       end
@@ -835,6 +1023,129 @@
     end
   end
 
+  // TILE_DROPS
+  always @(negedge rst_n) begin
+    main_reset_falls++;
+    copies_possible = 0;
+    copies_done = 0;
+  end
+
+  function automatic logic [31:0] copy_value(int copy, int lane);
+    if (copy == 0) return '0;
+    return {16'(copy), copy_counts[copy % COPIES_MAX][lane]};
+  endfunction
+
+  function automatic string copy_text(int copy, int lane);
+    logic [31:0] value;
+    value = copy_value(copy, lane);
+    return $sformatf("number %0d count %0d", value[31:16], value[15:0]);
+  endfunction
+
+  // The copy that a read of TILE_DROPS gave, among those that may have stood while it ran
+  function automatic int tile_drops_match(int lane, logic [31:0] value, int low, int high, string what);
+    string expected;
+    tile_reads++;
+    for (int copy = low; copy <= high; copy++) begin
+      if (value === copy_value(copy, lane)) return copy;
+    end
+    expected = copy_text(low, lane);
+    for (int copy = low + 1; copy <= high; copy++) expected = {expected, " or ", copy_text(copy, lane)};
+    error($sformatf("%s: TILE_DROPS%0d reads number %0d count %0d, expected %s", what, lane, value[31:16],
+                    value[15:0], expected));
+    return -1;
+  endfunction
+
+  // One server reads TILE_DROPS0..3 for every check, so its body is elaborated once. A read that rst_n cuts
+  // into is not judged. With an expected copy of -1 any copy that may stand is accepted.
+  bit    tile_check_busy = 0;
+  int    tile_check_requests = 0;
+  int    tile_check_served = 0;
+  string tile_check_what;
+  int    tile_check_expected;
+
+  task automatic check_tile_drops(input string what, input int expected);
+    while (tile_check_busy) begin
+      @(posedge clk);
+    end
+    tile_check_busy = 1;
+    tile_check_what = what;
+    tile_check_expected = expected;
+    tile_check_requests++;
+    wait (tile_check_served == tile_check_requests);
+    tile_check_busy = 0;
+  endtask
+
+  initial begin : tile_check_server
+    logic [31:0] value;
+    int low;
+    int falls;
+    int copy;
+    forever begin
+      wait (tile_check_served != tile_check_requests);
+      for (int lane = 0; lane < LANES; lane++) begin
+        low = copies_done;
+        falls = main_reset_falls;
+        reg_read(REG_TILE_DROPS + 12'(4 * lane), value);
+        if (main_reset_falls == falls && rst_n) begin
+          // The next tile's drain can start before the read, when the bench's stalls leave it time, and the
+          // copy is then that tile's, judged against the model like the expected one
+          copy = tile_drops_match(lane, value, low, copies_possible, tile_check_what);
+          if (copy >= 0 && tile_check_expected >= 0 && copy < tile_check_expected) begin
+            error($sformatf("%s: TILE_DROPS%0d reads number %0d count %0d, expected %s", tile_check_what, lane,
+                            value[31:16], value[15:0], copy_text(tile_check_expected, lane)));
+          end
+        end
+      end
+      tile_check_served++;
+    end
+  end
+
+  // The TILE_DROPS reads of the last back-to-back sequence, whose copies op_copy gives. A read whose data
+  // phase starts after a tile's first quad was offered must have that tile's copy, and copies never step
+  // back.
+  int op_copy [16];
+
+  function automatic void judge_sequence(int low, int high, string what);
+    int lane;
+    int copy;
+    int latest;
+    latest = low;
+    for (int index = 0; index < u_ahb.op_count; index++) begin
+      op_copy[index] = -1;
+      if (u_ahb.op_write[index] || u_ahb.op_addr[index][11:4] != REG_TILE_DROPS[11:4]) continue;
+      lane = int'(u_ahb.op_addr[index][3:2]);
+      while (low < copies_done && copy_offered_time[(low + 1) % COPIES_MAX] <= u_ahb.op_start_time[index]) begin
+        low++;
+      end
+      if (u_ahb.op_status[index] != OKAY) begin
+        error($sformatf("%s: read %0d of TILE_DROPS%0d got status %0d", what, index, lane, u_ahb.op_status[index]));
+        continue;
+      end
+      copy = tile_drops_match(lane, u_ahb.op_rdata[index], low, high, $sformatf("%s, read %0d", what, index));
+      if (copy >= 0 && copy < latest) begin
+        error($sformatf("%s: read %0d of TILE_DROPS%0d went back from number %0d to %0d", what, index, lane,
+                        latest, copy));
+      end
+      if (copy > latest) latest = copy;
+      op_copy[index] = copy;
+    end
+  endfunction
+
+  // Every copy checked once its tile's first quad is offered
+  initial begin : tile_drops_watch
+    int target;
+    forever begin
+      @(posedge clk);
+      if (!tile_watch || copies_checked > copies_done) begin
+        copies_checked = copies_done;
+      end else if (copies_checked < copies_done) begin
+        target = copies_done;
+        check_tile_drops($sformatf("drain %0d", target), -1);
+        copies_checked = target;
+      end
+    end
+  end
+
   // Ports while rst_n is low
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -985,7 +1296,7 @@
   task automatic wait_traffic_done(input int limit, input string what);
     longint start;
     start = cycle;
-    while (pix_seen < pix_total || drops_checked < drops_total) begin
+    while (pix_seen < pix_total || drops_checked < drops_total || (tile_watch && copies_checked < copies_done)) begin
       @(posedge clk);
       if (cycle - start > limit) begin
         error($sformatf("%s: traffic stalled, %0d of %0d surface beats, %0d of %0d fragment beats, %0d of %0d pixel beats, %0d of %0d drop checks",
@@ -1254,6 +1565,7 @@
 
     // During FRAGMENT, by register
     frag_pause_at = frag_tile_start[3];
+    tile_watch = 1;
     start_traffic();
     wait (frag_sent >= frag_tile_start[0] + 200);
     bist_register_start();
@@ -1262,7 +1574,12 @@
     if (status[2:0] !== 3'(PHASE_FRAGMENT) || status[STATUS_IDLE] !== 1'b0 || status[STATUS_BIST_PENDING] !== 1'b1) begin
       error($sformatf("bist in FRAGMENT: STATUS 0x%08x", status));
     end
+
+    // The run and its INIT come between tiles 0 and 1, and leave tile 0's copy
+    wait (bist_window);
+    check_tile_drops("TILE_DROPS during BIST between tiles", 1);
     wait_next_bist_done(4 * MBIST_LIMIT, "bist in FRAGMENT");
+    check_tile_drops("TILE_DROPS during INIT between tiles", 1);
     check_bist_result('0, "bist in FRAGMENT");
 
     // During a drain, by the pin
@@ -1464,6 +1781,7 @@
       pix_alt[quad] = new_quad;
       pix_beats[QUADS + quad] = {quad == QUADS - 1, new_quad};
     end
+    run_model(MODEL_COUNT, "palette switch");
   endtask
 
   // A tile for DROP_CLEAR against drops. Two strong lights fill 32 pixels of each lane, and then every beat
@@ -1554,6 +1872,7 @@
       end
       pix_beats[quad] = {quad == QUADS - 1, quad_value};
     end
+    run_model(MODEL_COMPARE, "DROP_CLEAR against drops");
   endtask
 
   // DROP_CLEAR is performed within the stretch, so a drop falls in its cycle. Every lane must then count
@@ -1589,6 +1908,9 @@
     end
     $display("DROP_CLEAR against drops: counted from beat %0d of %0d, DROPS0..3 %0d %0d %0d %0d", first_counted,
              CLEAR_STRETCH, count[0], count[1], count[2], count[3]);
+
+    // The tile's own count has every drop, those before the clear and the one in its cycle among them
+    check_tile_drops("TILE_DROPS after DROP_CLEAR against drops", copies_done);
   endtask
 
   task automatic test_palette_switch();
@@ -1679,7 +2001,7 @@
     logic [31:0] value;
     int response;
     logic [11:0] unmapped [9];
-    unmapped = '{12'h00c, 12'h020, 12'h03c, 12'h0fc, 12'h180, 12'h1fc, 12'h400, 12'h800, 12'hffc};
+    unmapped = '{12'h00c, 12'h030, 12'h03c, 12'h0fc, 12'h180, 12'h1fc, 12'h400, 12'h800, 12'hffc};
 
     load_case("merge");
     power_on_reset(0);
@@ -1695,6 +2017,7 @@
     for (int lane = 0; lane < LANES; lane++) begin
       expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after reset");
     end
+    check_tile_drops("TILE_DROPS after reset", 0);
     check_palette_model("palette after reset");
 
     // Palette write and read back
@@ -1748,10 +2071,14 @@
     reg_write(REG_STATUS, 32'hffff_ffff);
     reg_write(REG_BIST_RESULT, 32'hffff_ffff);
     reg_write(REG_DROPS, 32'hffff_ffff);
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_write(REG_TILE_DROPS + 12'(4 * lane), 32'hffff_ffff);
+    end
     read_status(status);
     if (status[11:8] !== 4'b0) begin
       error($sformatf("STATUS 0x%08x after writes to read-only words", status));
     end
+    check_tile_drops("TILE_DROPS after writes", 0);
     check_palette_model("palette after writes elsewhere");
 
     // ahb_addr[1:0] is ignored
@@ -1779,6 +2106,7 @@
     pipelined_after_error();
 
     // Traffic, with the case's drop counts, then DROP_CLEAR
+    tile_watch = 1;
     start_traffic();
     wait_traffic_done(20000, "ahb traffic");
     read_status(status);
@@ -1790,6 +2118,17 @@
       expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after DROP_CLEAR");
     end
     expect_no_bist("DROP_CLEAR");
+    check_tile_drops("TILE_DROPS after DROP_CLEAR", 1);
+
+    // Writes ignored, and ahb_addr[1:0] with them
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_write(REG_TILE_DROPS + 12'(4 * lane), 32'h0000_0000);
+    end
+    check_tile_drops("TILE_DROPS after writes", 1);
+    u_ahb.transfer(1'b0, REG_TILE_DROPS + 12'd11, '0, 3'd2, data, response);
+    if (response != OKAY || data !== copy_value(1, 2)) begin
+      error($sformatf("read of TILE_DROPS2 with address bits 1:0 set gave 0x%08x, status %0d", data, response));
+    end
 
     // Drop counts again, then both CTRL bits at once
     replay("merge", 20000);
@@ -1805,6 +2144,7 @@
     wait_bist_done(MBIST_LIMIT + 100, "ahb bist");
     check_bist_result('0, "ahb bist");
     wait_phase(PHASE_SURFACE, 2 * INIT_CYCLES, "after BIST");
+    check_tile_drops("TILE_DROPS after CTRL 3 and BIST", 2);
 
     test_palette_switch();
     test_clear_against_drops();
@@ -2012,13 +2352,19 @@
     what = (kind == RESET_MAIN) ? "rst_n" : (kind == RESET_BUS) ? "hresetn" : "both resets";
     load_case("tileend");
     power_on_reset(kind == RESET_BOTH);
+    check_tile_drops({"TILE_DROPS after the first ", what}, 0);
+    tile_watch = 1;
 
-    // In mid traffic: FRAGMENT of tile 0, then tile 0's drain with tile 1's surface loading
+    // In mid traffic: FRAGMENT of tile 0, then tile 0's drain with tile 1's surface loading. After rst_n the
+    // tile that was open is not reported, and the first drain is number 1 again.
     start_traffic();
     wait (frag_sent >= frag_tile_start[0] + 150);
     reset_in_traffic(kind, $sformatf("%s in FRAGMENT", what));
+    wait (frag_sent >= frag_tile_start[0] + 100);
+    check_tile_drops({"TILE_DROPS before the first drain after ", what}, 0);
     wait (pix_seen >= 120 && surf_sent > QUADS + 10);
     reset_in_traffic(kind, $sformatf("%s in DRAIN", what));
+    check_tile_drops({"TILE_DROPS after ", what, " in DRAIN"}, (kind == RESET_BUS) ? 1 : 0);
     if (kind == RESET_BUS) begin
       wait (pix_seen >= QUADS + 30);
       fork
@@ -2034,17 +2380,21 @@
     end
     wait_traffic_done(30000, what);
 
-    // DROPS cleared by rst_n
+    // DROPS and TILE_DROPS cleared by rst_n
     if (kind != RESET_BUS) begin
       pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
       for (int lane = 0; lane < LANES; lane++) begin
         expect_register(REG_DROPS + 12'(4 * lane), '0, {"DROPS after ", what});
       end
+      check_tile_drops({"TILE_DROPS after ", what}, 0);
     end
 
     // Accesses during the reset, then the sweep over one access
+    tile_watch = 0;
     access_during_reset(kind);
     reset_sweep(kind);
+    check_tile_drops({"TILE_DROPS after the reset sweep of ", what}, (kind == RESET_BUS) ? tiles_total : 0);
+    tile_watch = 1;
 
     // Traffic again after the last reset
     if (kind != RESET_BUS) begin
@@ -2057,7 +2407,473 @@
     wait_traffic_done(30000, {what, " final traffic"});
     if (kind == RESET_MAIN) begin
       test_mode_reset();
+      check_tile_drops("TILE_DROPS after rst_n in test mode", 0);
+    end
+  endtask
+
+  // Own tiles on a zero surface. Each lane's fill puts two strong lights on a few pixels, and weak lights on
+  // those pixels are then dropped one by one.
+  localparam int OWN_PIXELS = 8;
+  localparam int SWEEP_TILES = 64;
+  localparam int SWEEP_SPAN = 12;
+  localparam int READ_LEAD = 22;
+  localparam int CLEAR_LEAD = 10;
+  localparam int PAIRS = 16;
+  localparam int SATURATE_BEATS = 65540;
+
+  // Lights of the case being built, two to a beat, as {kept, code}. They become fragments in one place,
+  // which keeps the builders small.
+  logic [9:0] own_staged [2 * FRAG_MAX];
+  int         own_count = 0;
+
+  function automatic void own_case_start();
+    tiles_total = 0;
+    surf_total = 0;
+    frag_total = 0;
+    pix_total = 0;
+    drops_total = 0;
+    frag_tile_start[0] = 0;
+    own_count = 0;
+    palette_total = 3;
+    palette_class[0] = 4'd1;
+    palette_rg[0] = 32'h4000_8000;
+    palette_b[0] = 32'h0000_2000;
+    palette_class[1] = 4'd2;
+    palette_rg[1] = 32'h3000_1000;
+    palette_b[1] = 32'h0000_ffff;
+    palette_class[2] = 4'd3;
+    palette_rg[2] = 32'hffff_ffff;
+    palette_b[2] = 32'h0000_ffff;
+  endfunction
+
+  // Light codes {light, lane, pixel index}: lights 0 and 1 are the strong ones, 2 the weak one
+  function automatic logic [8:0] own_code(int lane, int index, int light);
+    return {2'(light), 2'(lane), 5'(index % CLEAR_PIXELS)};
+  endfunction
+
+  function automatic logic [63:0] own_light(logic [9:0] entry);
+    if (!entry[9]) return '0;
+    if (entry[8:7] != 2) begin
+      return {2'b0, clear_pixel(int'(entry[6:5]), int'(entry[4:0])), 8'hff, 24'd0, 4'(entry[8:7] + 1),
+              CLEAR_STRONG[entry[7]]};
+    end
+    return {2'b0, clear_pixel(int'(entry[6:5]), int'(entry[4:0])), 8'h01, 24'd0, 4'd3, 16'h0010};
+  endfunction
+
+  function automatic void own_stage(logic [9:0] entry);
+    own_staged[own_count] = entry;
+    own_count++;
+  endfunction
+
+  function automatic void own_push(logic [8:0] code);
+    own_stage({1'b1, code});
+  endfunction
+
+  // Starts a beat of its own, with either light absent
+  function automatic void own_beat(logic [8:0] first, bit first_kept, logic [8:0] second, bit second_kept);
+    if (own_count % 2 == 1) own_stage('0);
+    own_stage({first_kept, first});
+    own_stage({second_kept, second});
+  endfunction
+
+  // Every tile gets whole beats, at least one. With drops_check the bench reads DROPS after its last quad.
+  function automatic void own_close_tile(bit drops_check);
+    if (own_count == 2 * frag_tile_start[tiles_total]) own_stage('0);
+    if (own_count % 2 == 1) own_stage('0);
+    tiles_total++;
+    pix_total += QUADS;
+    frag_tile_start[tiles_total] = own_count / 2;
+    if (drops_check) begin
+      drops_position[drops_total] = pix_total;
+      drops_total++;
     end
+  endfunction
+
+  // The staged lights become beats, each tile's fragments waiting for the DROPS checks before it, on zero
+  // surfaces
+  function automatic void own_pack();
+    int tile;
+    int barrier;
+    tile = 0;
+    barrier = 0;
+    frag_total = own_count / 2;
+    surf_total = QUADS * tiles_total;
+    for (int beat = 0; beat < surf_total; beat++) surf_beats[beat] = '0;
+    for (int beat = 0; beat < frag_total; beat++) begin
+      while (beat >= frag_tile_start[tile + 1]) tile++;
+      while (barrier < drops_total && drops_position[barrier] <= tile * QUADS) barrier++;
+      frag_beats[beat] = {beat + 1 == frag_tile_start[tile + 1], own_staged[2 * beat + 1][9], own_staged[2 * beat][9],
+                          own_light(own_staged[2 * beat + 1]), own_light(own_staged[2 * beat])};
+      frag_barrier[beat] = barrier;
+    end
+  endfunction
+
+  int own_pixels;
+  int own_left;
+  int own_remaining [LANES];
+
+  function automatic void own_fill(int pixels);
+    own_pixels = pixels;
+    for (int entry = 0; entry < 2 * LANES * own_pixels; entry++) begin
+      own_push(own_code(entry % LANES, (entry / LANES) % own_pixels, entry / (LANES * own_pixels)));
+    end
+  endfunction
+
+  // The lanes take turns, so the last beat holds weak lights of the lanes with the most drops, unless an
+  // empty beat ends the tile
+  function automatic void own_tile(int count0, int count1, int count2, int count3, int pixels = OWN_PIXELS,
+                                   bit empty_end = 0);
+    own_remaining = '{count0, count1, count2, count3};
+    own_left = count0 + count1 + count2 + count3;
+    own_fill(pixels);
+    for (int step = 0; own_left > 0; step++) begin
+      if (own_remaining[step % LANES] > 0) begin
+        own_push(own_code(step % LANES, (step / LANES) % own_pixels, 2));
+        own_remaining[step % LANES]--;
+        own_left--;
+      end
+    end
+    if (empty_end) begin
+      own_beat('0, 1'b0, '0, 1'b0);
+    end
+    own_close_tile(0);
+  endfunction
+
+  // Own cases, built by the reference's server so that each is elaborated once
+  localparam int OWN_SWEEP = 0;
+  localparam int OWN_SWEEP_EMPTY_END = 1;
+  localparam int OWN_LAST_FRAGMENT = 2;
+  localparam int OWN_SHORT_AFTER_LONG = 3;
+  localparam int OWN_SATURATE = 4;
+
+  // Short tiles whose counts differ from one tile to the next in every lane
+  function automatic void own_sweep(int count, bit empty_end);
+    for (int tile = 0; tile < count; tile++) begin
+      own_tile(1 + (5 * tile) % 9, 1 + (5 * tile + 3) % 9, 1 + (5 * tile + 6) % 9, 1 + (5 * tile + 2) % 9, 2,
+               empty_end);
+    end
+  endfunction
+
+  // A tile's last fragments dropped late: behind a full lane queue, behind the same pixel, and alone in the
+  // last beat in either half
+  function automatic void own_last_fragment();
+    own_fill(OWN_PIXELS);
+    for (int index = 0; index < 48; index++) begin
+      own_push(own_code(3, (index / 2) % OWN_PIXELS, 2));
+    end
+    own_close_tile(0);
+
+    own_fill(OWN_PIXELS);
+    for (int index = 0; index < 6; index++) begin
+      own_beat(own_code(2, 1, 2), 1'b1, own_code(1, 1, 2), 1'b1);
+    end
+    own_close_tile(0);
+
+    own_fill(OWN_PIXELS);
+    own_beat(own_code(0, 3, 2), 1'b1, own_code(2, 3, 0), 1'b0);
+    own_close_tile(0);
+
+    own_fill(OWN_PIXELS);
+    own_beat(own_code(1, 4, 0), 1'b0, own_code(3, 4, 2), 1'b1);
+    own_close_tile(0);
+  endfunction
+
+  // Long tiles with over a hundred drops in every lane, each followed by a short tile of one to three beats
+  function automatic void own_short_after_long(int pairs);
+    for (int pair = 0; pair < pairs; pair++) begin
+      own_tile(100 + (13 * pair) % 50, 100 + (13 * pair + 29) % 50, 100 + (13 * pair + 7) % 50,
+               100 + (13 * pair + 41) % 50);
+      case (pair % 3)
+        0: own_beat('0, 1'b0, '0, 1'b0);
+        1: begin
+          own_beat(own_code(1, 0, 0), 1'b1, own_code(2, 0, 0), 1'b1);
+          own_beat(own_code(1, 0, 1), 1'b1, own_code(1, 0, 2), 1'b1);
+        end
+        default: begin
+          own_beat(own_code(0, 0, 0), 1'b1, own_code(3, 0, 0), 1'b1);
+          own_beat(own_code(0, 0, 1), 1'b1, own_code(3, 0, 1), 1'b1);
+          own_beat(own_code(0, 0, 2), 1'b1, own_code(3, 0, 2), 1'b1);
+        end
+      endcase
+      own_close_tile(0);
+    end
+  endfunction
+
+  // Lane 0 drops 0xFFFF + 5 fragments, lane 1 exactly 0xFFFF, lane 2 none and lane 3 five, then a small tile.
+  // DROPS are read after each.
+  function automatic void own_saturate();
+    own_fill(CLEAR_PIXELS);
+    for (int beat = 0; beat < SATURATE_BEATS; beat++) begin
+      own_push(own_code(0, beat, 2));
+      own_push(own_code((beat < int'(TILE_COUNT_MAX)) ? 1 : 3, beat, 2));
+    end
+    own_close_tile(1);
+    own_tile(2, 1, 0, 3);
+    drops_position[drops_total] = pix_total;
+    drops_total++;
+  endfunction
+
+  function automatic void own_build(int kind, int count);
+    own_case_start();
+    case (kind)
+      OWN_SWEEP:            own_sweep(count, 0);
+      OWN_SWEEP_EMPTY_END:  own_sweep(count, 1);
+      OWN_LAST_FRAGMENT:    own_last_fragment();
+      OWN_SHORT_AFTER_LONG: own_short_after_long(count);
+      default:              own_saturate();
+    endcase
+  endfunction
+
+  task automatic build_own(input int kind, input int count, input string what);
+    own_kind = kind;
+    own_count_wanted = count;
+    run_model(MODEL_FILL, what);
+  endtask
+
+  task automatic replay_after_clear(input string name, input int limit);
+    reg_write(REG_CTRL, 32'h2);
+    check_tile_drops({"DROP_CLEAR before ", name}, copies_done);
+    replay(name, limit);
+  endtask
+
+  // A read that mixed two copies shows in a lane only where their counts differ
+  function automatic void counts_differ(string what);
+    for (int tile = 1; tile < tiles_total; tile++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (tile_drops_expected[tile][lane] == tile_drops_expected[tile - 1][lane]) begin
+          error($sformatf("%s: tiles %0d and %0d both drop %0d in lane %0d", what, tile - 1, tile,
+                          tile_drops_expected[tile][lane], lane));
+        end
+      end
+    end
+  endfunction
+
+  // Each tile's last beat is held back and let go while TILE_DROPS0..3 are read twice back to back, one
+  // cycle later into the reads than for the tile before and over a span of twelve cycles, so that the copy
+  // falls on the third read or near it. These tiles end on a beat of weak lights.
+  task automatic sweep_reads();
+    int low;
+    int high;
+    int straddles;
+    clear_streams();
+    build_own(OWN_SWEEP, SWEEP_TILES, "read sweep");
+    counts_differ("read sweep");
+    frag_pause_at = frag_tile_start[1] - 1;
+    start_traffic();
+
+    straddles = 0;
+    for (int tile = 0; tile < tiles_total; tile++) begin
+      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
+      repeat (20) @(posedge clk);
+      u_ahb.acquire();
+      @(posedge hclk);
+      u_ahb.op_count = 8;
+      for (int index = 0; index < 8; index++) begin
+        u_ahb.op_write[index] = 1'b0;
+        u_ahb.op_addr[index] = REG_TILE_DROPS + 12'(4 * (index % LANES));
+        u_ahb.op_size[index] = 3'd2;
+        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
+      end
+      low = copies_done;
+      fork
+        u_ahb.execute();
+        begin
+          #(clk_period_ns * real'(READ_LEAD + tile % SWEEP_SPAN));
+          @(negedge clk);
+          frag_pause_at = (tile + 1 < SWEEP_TILES) ? frag_tile_start[tile + 2] - 1 : -1;
+        end
+      join
+      high = copies_possible;
+      judge_sequence(low, high, $sformatf("read sweep tile %0d", tile));
+      if (op_copy[0] == low && op_copy[7] == low + 1) straddles++;
+      u_ahb.release_bus();
+    end
+    wait_traffic_done(20000, "read sweep");
+    $display("read sweep: %0d tiles, the copy fell among the reads in %0d", SWEEP_TILES, straddles);
+    if (straddles == 0) begin
+      error("read sweep: the copy never fell among the reads");
+    end
+  endtask
+
+  // One DROP_CLEAR a tile, between two TILE_DROPS reads and before DROPS0..3, with the copy moved across the
+  // clear as in the read sweep. These tiles end on an empty beat, and their drops are all made before the
+  // sequence starts, so DROPS must read 0 after the clear wherever the copy falls.
+  task automatic sweep_clears();
+    localparam int OPS = 9;
+    int low;
+    int high;
+    int around;
+    clear_streams();
+    build_own(OWN_SWEEP_EMPTY_END, SWEEP_TILES, "DROP_CLEAR sweep");
+    counts_differ("DROP_CLEAR sweep");
+    frag_pause_at = frag_tile_start[1] - 1;
+    start_traffic();
+
+    around = 0;
+    for (int tile = 0; tile < tiles_total; tile++) begin
+      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
+      repeat (20) @(posedge clk);
+      u_ahb.acquire();
+      @(posedge hclk);
+      u_ahb.op_count = OPS;
+      for (int index = 0; index < OPS; index++) begin
+        u_ahb.op_write[index] = (index == 1);
+        u_ahb.op_addr[index] = (index == 1) ? REG_CTRL :
+                               (index >= 3 && index < 7) ? REG_DROPS + 12'(4 * (index - 3)) :
+                               REG_TILE_DROPS + 12'(4 * (index == 0 ? 0 : index == 2 ? 1 : index - 5));
+        u_ahb.op_wdata[index] = 32'h2;
+        u_ahb.op_size[index] = 3'd2;
+        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
+      end
+      low = copies_done;
+      fork
+        u_ahb.execute();
+        begin
+          #(clk_period_ns * real'(CLEAR_LEAD + tile % SWEEP_SPAN));
+          @(negedge clk);
+          frag_pause_at = (tile + 1 < SWEEP_TILES) ? frag_tile_start[tile + 2] - 1 : -1;
+        end
+      join
+      high = copies_possible;
+      judge_sequence(low, high, $sformatf("DROP_CLEAR sweep tile %0d", tile));
+      if (op_copy[0] == low && op_copy[2] == low + 1) around++;
+      if (u_ahb.op_status[1] != OKAY) begin
+        error($sformatf("DROP_CLEAR sweep tile %0d: DROP_CLEAR got status %0d", tile, u_ahb.op_status[1]));
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (u_ahb.op_status[3 + lane] != OKAY || u_ahb.op_rdata[3 + lane] !== '0) begin
+          error($sformatf("DROP_CLEAR sweep tile %0d: DROPS%0d reads %0d with status %0d after the clear", tile, lane,
+                          u_ahb.op_rdata[3 + lane], u_ahb.op_status[3 + lane]));
+        end
+      end
+      u_ahb.release_bus();
+    end
+    wait_traffic_done(20000, "DROP_CLEAR sweep");
+    $display("DROP_CLEAR sweep: %0d tiles, the copy fell between the reads around the clear in %0d", SWEEP_TILES,
+             around);
+    if (around == 0) begin
+      error("DROP_CLEAR sweep: the copy never fell between the reads around the clear");
+    end
+  endtask
+
+  // Tiles whose last fragments are dropped late, each copy checked by the watch
+  task automatic last_fragment_drops();
+    clear_streams();
+    build_own(OWN_LAST_FRAGMENT, 4, "last fragment");
+    start_traffic();
+    wait_traffic_done(20000, "last fragment");
+    for (int tile = 0; tile < tiles_total; tile++) begin
+      $display("last fragment tile %0d: drops %0d %0d %0d %0d", tile, tile_drops_expected[tile][0],
+               tile_drops_expected[tile][1], tile_drops_expected[tile][2], tile_drops_expected[tile][3]);
+    end
+  endtask
+
+  // Short tiles right after long ones, read as software does: TILE_DROPS0..3 and TILE_DROPS0 again, from a
+  // little later after each long tile's pix_last, so that the short tile's copy falls before or among them
+  task automatic short_after_long();
+    int low;
+    int same;
+    int straddles;
+    int already;
+    int base;
+    clear_streams();
+    base = copies_done;
+    build_own(OWN_SHORT_AFTER_LONG, PAIRS, "short after long");
+    start_traffic();
+
+    straddles = 0;
+    already = 0;
+    for (int pair = 0; pair < tiles_total / 2; pair++) begin
+      wait (pix_seen >= (2 * pair + 1) * QUADS);
+      #(clk_period_ns * real'(2 * pair) + 1.0);
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        u_ahb.acquire();
+        u_ahb.op_count = 5;
+        for (int index = 0; index < 5; index++) begin
+          u_ahb.op_write[index] = 1'b0;
+          u_ahb.op_addr[index] = REG_TILE_DROPS + 12'(4 * (index % LANES));
+          u_ahb.op_size[index] = 3'd2;
+          u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
+        end
+        low = copies_done;
+        u_ahb.execute();
+        judge_sequence(low, copies_possible, $sformatf("short tile after long tile %0d", 2 * pair));
+        same = 1;
+        for (int index = 1; index < 5; index++) begin
+          if (u_ahb.op_rdata[index][31:16] !== u_ahb.op_rdata[0][31:16]) same = 0;
+        end
+        u_ahb.release_bus();
+        if (attempt == 0) begin
+          if (op_copy[0] == base + 2 * pair + 1 && op_copy[4] == base + 2 * pair + 2) straddles++;
+          if (op_copy[0] == base + 2 * pair + 2) already++;
+        end
+        if (same) break;
+        if (attempt == 2) begin
+          error($sformatf("short tile after long tile %0d: three rounds of reads never agreed", 2 * pair));
+        end
+      end
+    end
+    wait_traffic_done(40000, "short after long");
+    $display("short after long: %0d pairs, the copy fell among the first reads in %0d, before them in %0d", PAIRS,
+             straddles, already);
+    if (straddles == 0 || already == 0) begin
+      error("short after long: the sweep did not put the copy both before and among the reads");
+    end
+  endtask
+
+  task automatic test_tile_drops();
+    load_case("tileend");
+    power_on_reset(0);
+    wait_phase(PHASE_SURFACE, 2000, "tile_drops");
+    check_tile_drops("after reset", 0);
+    tile_watch = 1;
+
+    // The first tile after the reset reads 0 until its drain starts
+    start_traffic();
+    wait (frag_sent >= 100);
+    check_tile_drops("first tile before its drain", 0);
+    wait_traffic_done(30000, "tileend");
+
+    // Case files, zero's tiles without drops
+    replay_after_clear("occlude", 20000);
+    replay_after_clear("zero", 20000);
+    replay_after_clear("merge", 20000);
+    surf_gap_percent = 20;
+    frag_gap_percent = 20;
+    pix_stall_percent = 30;
+    replay_after_clear("workload", 60000);
+    surf_gap_percent = 0;
+    frag_gap_percent = 0;
+    pix_stall_percent = 0;
+
+    sweep_reads();
+    sweep_clears();
+    last_fragment_drops();
+    short_after_long();
+    $display("tile_drops: %0d drains, %0d TILE_DROPS reads judged", copies_done, tile_reads);
+  endtask
+
+  task automatic test_tile_drops_saturate();
+    power_on_reset(0);
+    wait_phase(PHASE_SURFACE, 2000, "tile_drops_saturate");
+    check_tile_drops("after reset", 0);
+    tile_watch = 1;
+
+    clear_streams();
+    build_own(OWN_SATURATE, 2, "saturation");
+    if (tile_drops_expected[0][0] <= int'(TILE_COUNT_MAX) || tile_drops_expected[0][1] != int'(TILE_COUNT_MAX)) begin
+      error($sformatf("saturation: the tile gives lanes 0 and 1 %0d and %0d drops", tile_drops_expected[0][0],
+                      tile_drops_expected[0][1]));
+    end
+
+    start_traffic();
+    wait (frag_sent >= SATURATE_BEATS / 2);
+    check_tile_drops("saturating tile before its drain", 0);
+    wait_traffic_done(150000, "saturation");
+    $display("saturation: tile drops %0d %0d %0d %0d, then %0d %0d %0d %0d", tile_drops_expected[0][0],
+             tile_drops_expected[0][1], tile_drops_expected[0][2], tile_drops_expected[0][3],
+             tile_drops_expected[1][0], tile_drops_expected[1][1], tile_drops_expected[1][2],
+             tile_drops_expected[1][3]);
   endtask
 
   // Too many errors to be worth reading on
@@ -2102,6 +2918,8 @@
       "bist":       watchdog_cycles = 120000;
       "bist_fault": watchdog_cycles = 30000;
       "ahb":        watchdog_cycles = 80000;
+      "tile_drops": watchdog_cycles = 150000;
+      "tile_drops_saturate": watchdog_cycles = 120000;
       default:      watchdog_cycles = 150000;
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -2120,6 +2938,8 @@
       "reset_main": test_reset(RESET_MAIN);
       "reset_bus":  test_reset(RESET_BUS);
       "reset_both": test_reset(RESET_BOTH);
+      "tile_drops": test_tile_drops();
+      "tile_drops_saturate": test_tile_drops_saturate();
       default:      error($sformatf("unknown test %s", name));
     endcase
 
diff -ruN a/tb/lpa_tb_ahb.sv b/tb/lpa_tb_ahb.sv
--- a/tb/lpa_tb_ahb.sv	2026-12-24 08:21:29.137602647 +0000
+++ b/tb/lpa_tb_ahb.sv	2026-12-24 08:21:29.144561990 +0000
@@ -43,6 +43,7 @@
   int          op_status [OPS_MAX];
   int          op_reset_age [OPS_MAX];
   int          op_wait_states [OPS_MAX];
+  realtime     op_start_time [OPS_MAX];
 
   // Outcome of the last single transfer
   logic [31:0] last_data = '0;
@@ -155,6 +156,7 @@
         if (issued < op_count) begin
           data_op = issued;
           op_reset_age[data_op] = reset_age;
+          op_start_time[data_op] = $realtime;
           issued++;
           wdata <= #(DRIVE_DELAY) op_wdata[data_op];
           if (issued < op_count) begin

diff -ruN a/tb/lpa_tb.sv b/tb/lpa_tb.sv
--- a/tb/lpa_tb.sv	2026-12-25 04:33:25.211760939 +0000
+++ b/tb/lpa_tb.sv	2026-12-25 04:33:25.217263012 +0000
@@ -33,6 +33,7 @@
   localparam int STATUS_BIST_RUNNING = 9;
   localparam int STATUS_BIST_DONE = 10;
   localparam int STATUS_BIST_FAIL = 11;
+  localparam int STATUS_DROPPED = 12;
 
   localparam int PHASE_INIT = 0;
   localparam int PHASE_SURFACE = 1;
@@ -239,6 +240,18 @@
   bit          tile_watch = 0;
   int          tile_reads = 0;
 
+  // DROPS0..3 as they may stand since the last clear or rst_n. The floor is the larger of the drops of the tiles
+  // already offered and the last count read, and the ceiling holds every tile whose fragments have started. A
+  // tile's drops can be counted once its first fragment is taken, and all of them are by the time its first
+  // quad is offered.
+  longint      drops_floor [LANES] = '{default: 0};
+  longint      drops_sure [LANES] = '{default: 0};
+  longint      drops_ceiling [LANES] = '{default: 0};
+  int          drop_tiles_started = 0;
+  int          drop_tiles_sure = 0;
+  int          dropped_outcomes [3] = '{0, 0, 0};
+  bit          status_poll = 0;
+
   // Design
   lpa_top dut (
     .clk          (clk),
@@ -402,6 +415,11 @@
                  reset_edges_min[index], reset_edges_max[index]);
       end
     end
+    if (dropped_outcomes[0] + dropped_outcomes[1] + dropped_outcomes[2] != 0) begin
+      $display("DROPPED judged in %0d STATUS reads: %0d open, %0d fixed at 0, %0d fixed at 1",
+               dropped_outcomes[0] + dropped_outcomes[1] + dropped_outcomes[2], dropped_outcomes[0],
+               dropped_outcomes[1], dropped_outcomes[2]);
+    end
     $display("FIGURE cycles %0d", cycle);
     if (total == 0) begin
       $display("BENCH PASS");
@@ -524,6 +542,109 @@
     reg_read(REG_STATUS, status);
   endtask
 
+  // Drop flag
+  int poll_gap = 16;
+
+  task automatic expect_dropped(input bit expected, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_DROPPED] !== expected) begin
+      error($sformatf("%s: STATUS 0x%08x, DROPPED expected %b", what, status, expected));
+    end
+  endtask
+
+  // Software's polling during traffic: DROPS0..3, then STATUS, each judged by the drop model
+  initial begin : status_poller
+    logic [31:0] value;
+    forever begin
+      wait (status_poll && streams_enable);
+      for (int lane = 0; lane < LANES; lane++) begin
+        reg_read(REG_DROPS + 12'(4 * lane), value);
+      end
+      read_status(value);
+      repeat (poll_gap) @(posedge clk);
+    end
+  end
+
+  task automatic poll_during(input int gap);
+    dropped_outcomes = '{0, 0, 0};
+    poll_gap = gap;
+    status_poll = 1;
+  endtask
+
+  // The polls must have met the flag fixed both ways, or they proved nothing
+  task automatic poll_summary(input string what);
+    status_poll = 0;
+    $display("%s: DROPPED open in %0d polled STATUS reads, fixed at 0 in %0d and at 1 in %0d", what,
+             dropped_outcomes[0], dropped_outcomes[1], dropped_outcomes[2]);
+    if (dropped_outcomes[1] == 0 || dropped_outcomes[2] == 0) begin
+      error($sformatf("%s: the STATUS polls never found DROPPED fixed at both values", what));
+    end
+  endtask
+
+  // STATUS at op first, DROPS0..3 from op counts on and STATUS at op last, in one back-to-back sequence
+  // without a clear. The counts only grow, so the first flag needs a count that is not 0, and such a count
+  // needs the last flag.
+  logic [31:0] seen_drops [LANES];
+  bit          seen_dropped [2];
+
+  function automatic bit judge_flag_order(int first, int counts, int last, string what);
+    bit any;
+    for (int index = 0; index < u_ahb.op_count; index++) begin
+      if (u_ahb.op_status[index] != OKAY) begin
+        error($sformatf("%s: read %0d of 0x%03x got status %0d", what, index, u_ahb.op_addr[index],
+                        u_ahb.op_status[index]));
+        return 0;
+      end
+    end
+    any = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      seen_drops[lane] = u_ahb.op_rdata[counts + lane];
+      if (seen_drops[lane] != 0) any = 1;
+    end
+    seen_dropped[0] = u_ahb.op_rdata[first][STATUS_DROPPED];
+    seen_dropped[1] = u_ahb.op_rdata[last][STATUS_DROPPED];
+    if (seen_dropped[0] && !any) begin
+      error($sformatf("%s: DROPPED read 1 before DROPS0..3 all read 0", what));
+    end
+    if (any && !seen_dropped[1]) begin
+      error($sformatf("%s: DROPPED read 0 after DROPS0..3 read %0d %0d %0d %0d", what, seen_drops[0],
+                      seen_drops[1], seen_drops[2], seen_drops[3]));
+    end
+    return 1;
+  endfunction
+
+  task automatic read_drops_and_flag(input string what);
+    u_ahb.acquire();
+    u_ahb.op_count = LANES + 2;
+    for (int index = 0; index < LANES + 2; index++) begin
+      u_ahb.op_write[index] = 1'b0;
+      u_ahb.op_addr[index] = (index == 0 || index == LANES + 1) ? REG_STATUS : REG_DROPS + 12'(4 * (index - 1));
+      u_ahb.op_size[index] = 3'd2;
+      u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
+    end
+    u_ahb.execute();
+    void'(judge_flag_order(0, 1, LANES + 1, what));
+    u_ahb.release_bus();
+  endtask
+
+  // Exact outcome once no drop is under way
+  task automatic expect_drops_and_flag(input logic [31:0] counts [LANES], input string what);
+    bit any;
+    read_drops_and_flag(what);
+    any = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (counts[lane] != 0) any = 1;
+      if (seen_drops[lane] !== counts[lane]) begin
+        error($sformatf("%s: DROPS%0d reads %0d, expected %0d", what, lane, seen_drops[lane], counts[lane]));
+      end
+    end
+    if (seen_dropped[0] !== any || seen_dropped[1] !== any) begin
+      error($sformatf("%s: DROPPED reads %b and %b around DROPS0..3, expected %b", what, seen_dropped[0],
+                      seen_dropped[1], any));
+    end
+  endtask
+
   task automatic wait_phase(input int phase, input int limit, input string what);
     logic [31:0] status;
     longint start;
@@ -834,6 +955,12 @@
     if (surf_sent < (frag_tiles_done + 1) * QUADS) begin
       error($sformatf("fragment of tile %0d taken before its whole surface", frag_tiles_done));
     end
+    if (drop_tiles_started < tiles_total && frag_sent == frag_tile_start[drop_tiles_started]) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        drops_ceiling[lane] += tile_drops_expected[drop_tiles_started][lane];
+      end
+      drop_tiles_started++;
+    end
     if (!frag_window_open) begin
       frag_window_open = 1;
       frag_window_start = cycle;
@@ -981,6 +1108,12 @@
       // Before the first reset the block's outputs mean nothing; a start state with pix_valid high would count
       // a tile here that the reset does not take back
       if (rst_n && main_reset_falls > 0 && pix_valid === 1'b1 && pix_seen == QUADS * tiles_offered) begin
+        if (tiles_offered >= drop_tiles_sure && tiles_offered < tiles_total) begin
+          for (int lane = 0; lane < LANES; lane++) begin
+            drops_sure[lane] += tile_drops_expected[tiles_offered][lane];
+            if (drops_sure[lane] > drops_floor[lane]) drops_floor[lane] = drops_sure[lane];
+          end
+        end
         tiles_offered++;
         copies_done++;
         copy_offered_time[copies_done % COPIES_MAX] = $realtime;
@@ -1028,6 +1161,98 @@
     main_reset_falls++;
     copies_possible = 0;
     copies_done = 0;
+    drops_floor = '{default: 0};
+    drops_sure = '{default: 0};
+    drops_ceiling = '{default: 0};
+    drop_tiles_sure = drop_tiles_started;
+  end
+
+  // Drop model
+  function automatic string drops_text(longint counts [LANES]);
+    return $sformatf("%0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
+  endfunction
+
+  // A clear performed in an access that started while tile first_open was the oldest not yet offered. That
+  // tile's drops and those of the tiles started since may still count, and none of them surely does.
+  function automatic void drops_cleared(int first_open);
+    drops_floor = '{default: 0};
+    drops_sure = '{default: 0};
+    drops_ceiling = '{default: 0};
+    for (int tile = first_open; tile < drop_tiles_started; tile++) begin
+      for (int lane = 0; lane < LANES; lane++) drops_ceiling[lane] += tile_drops_expected[tile][lane];
+    end
+    drop_tiles_sure = drop_tiles_started;
+  endfunction
+
+  // 1 or 0 where the model fixes STATUS.DROPPED, else -1
+  function automatic int dropped_model(longint floor [LANES]);
+    int any_floor;
+    int any_ceiling;
+    any_floor = 0;
+    any_ceiling = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (floor[lane] != 0) any_floor = 1;
+      if (drops_ceiling[lane] != 0) any_ceiling = 1;
+    end
+    return any_floor ? 1 : any_ceiling ? -1 : 0;
+  endfunction
+
+  // Register accesses on the bus. DROP_CLEAR moves the model, and every STATUS and DROPS read is judged by
+  // it, whichever task made the access. The floor is taken as the access starts and the ceiling as it ends.
+  bit          bus_pending = 0;
+  bit          bus_write = 0;
+  logic [11:0] bus_address = '0;
+  int          bus_falls = 0;
+  int          bus_first_open = 0;
+  longint      bus_floor [LANES];
+
+  function automatic void bus_access_done();
+    int lane;
+    int expected;
+    if (bus_write) begin
+      if (bus_address[11:2] == REG_CTRL[11:2] && ahb_wdata[1]) drops_cleared(bus_first_open);
+      return;
+    end
+    if (bus_falls != main_reset_falls || main_reset_falls == 0 || !rst_n || !checks_enabled) return;
+    if (bus_address[11:2] == REG_STATUS[11:2]) begin
+      expected = dropped_model(bus_floor);
+      dropped_outcomes[expected + 1]++;
+      if (expected >= 0 && ahb_rdata[STATUS_DROPPED] !== expected[0]) begin
+        error($sformatf("STATUS 0x%08x: DROPPED is %b with DROPS0..3 at least %s and at most %s", ahb_rdata,
+                        ahb_rdata[STATUS_DROPPED], drops_text(bus_floor), drops_text(drops_ceiling)));
+      end
+    end else if (bus_address[11:4] == REG_DROPS[11:4]) begin
+      lane = int'(bus_address[3:2]);
+      if (longint'(ahb_rdata) < bus_floor[lane] || longint'(ahb_rdata) > drops_ceiling[lane]) begin
+        error($sformatf("DROPS%0d reads %0d, expected %0d to %0d", lane, ahb_rdata, bus_floor[lane],
+                        drops_ceiling[lane]));
+      end else if (longint'(ahb_rdata) > drops_floor[lane]) begin
+        // Counts only grow until the next clear, so a count read is a floor from here on
+        drops_floor[lane] = longint'(ahb_rdata);
+      end
+    end
+  endfunction
+
+  always @(posedge hclk) begin : register_monitor
+    if (!hresetn) begin
+      // An access cut off by hresetn may have been performed
+      if (bus_pending && bus_write && bus_address[11:2] == REG_CTRL[11:2] && ahb_wdata[1]) begin
+        drops_floor = '{default: 0};
+        drops_sure = '{default: 0};
+        drop_tiles_sure = drop_tiles_started;
+      end
+      bus_pending = 0;
+    end else if (ahb_readyout) begin
+      if (bus_pending && !ahb_resp) bus_access_done();
+      bus_pending = ahb_sel && ahb_trans[1];
+      if (bus_pending) begin
+        bus_write = ahb_write;
+        bus_address = ahb_addr;
+        bus_falls = main_reset_falls;
+        bus_first_open = tiles_offered;
+        bus_floor = drops_floor;
+      end
+    end
   end
 
   function automatic logic [31:0] copy_value(int copy, int lane);
@@ -1274,6 +1499,8 @@
     stream_epoch++;
     @(negedge clk);
     streams_clear = 0;
+    drop_tiles_started = 0;
+    drop_tiles_sure = 0;
     drops_checked = 0;
     frag_pause_at = -1;
     switch_check = 0;
@@ -1355,6 +1582,21 @@
     join
   endtask
 
+  // STATUS read from the first hclk cycle after the release of rst_n, and through the register server if the
+  // bridge is still recovering. DROPPED must read 0 in the first read that is performed.
+  task automatic status_after_release(input string what);
+    logic [31:0] status;
+    int response;
+    u_ahb.transfer(1'b0, REG_STATUS, '0, 3'd2, status, response);
+    if (response != OKAY) begin
+      read_status(status);
+    end
+    if (status[STATUS_DROPPED] !== 1'b0) begin
+      error($sformatf("%s: STATUS 0x%08x in the first read performed after the release, DROPPED not cleared", what,
+                      status));
+    end
+  endtask
+
   // Stops and restarts the streams across a reset of the clk domain
   task automatic reset_in_traffic(input int kind, input string what);
     logic [31:0] status;
@@ -1363,7 +1605,10 @@
     $display("%0.1f ns: %s at surface beat %0d, fragment beat %0d, pixel beat %0d", $realtime, what, surf_sent,
              frag_sent, pix_seen);
     fork
-      pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
+      begin
+        pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
+        if (kind != RESET_BUS) status_after_release(what);
+      end
       begin
         if (kind != RESET_BUS) begin
           clear_streams();
@@ -1389,8 +1634,10 @@
     int  figure;
     load_case("workload");
     power_on_reset(0);
+    poll_during(16);
     start_traffic();
     wait_traffic_done(40000, "workload");
+    poll_summary("workload");
     if (frag_cycles_total == 0 || drains_timed == 0) begin
       error("workload: nothing measured");
       return;
@@ -1435,6 +1682,7 @@
     surf_gap_percent = 30;
     frag_gap_percent = 30;
     pix_stall_percent = 40;
+    poll_during(16);
     start_traffic();
 
     // pix_ready low from before tile 1 drains until long after it could have finished
@@ -1460,6 +1708,7 @@
       pix_hold = 0;
     end
     wait_traffic_done(80000, "stalls");
+    poll_summary("stalls");
   endtask
 
   // BIST
@@ -1577,8 +1826,16 @@
 
     // The run and its INIT come between tiles 0 and 1, and leave tile 0's copy
     wait (bist_window);
+    read_status(status);
+    if (status[2:0] !== 3'(PHASE_BIST) || status[STATUS_DROPPED] !== 1'b1) begin
+      error($sformatf("BIST between tiles: STATUS 0x%08x, DROPPED expected 1", status));
+    end
     check_tile_drops("TILE_DROPS during BIST between tiles", 1);
     wait_next_bist_done(4 * MBIST_LIMIT, "bist in FRAGMENT");
+    read_status(status);
+    if (status[2:0] !== 3'(PHASE_INIT) || status[STATUS_DROPPED] !== 1'b1) begin
+      error($sformatf("INIT after BIST between tiles: STATUS 0x%08x, DROPPED expected 1", status));
+    end
     check_tile_drops("TILE_DROPS during INIT between tiles", 1);
     check_bist_result('0, "bist in FRAGMENT");
 
@@ -1908,6 +2165,7 @@
     end
     $display("DROP_CLEAR against drops: counted from beat %0d of %0d, DROPS0..3 %0d %0d %0d %0d", first_counted,
              CLEAR_STRETCH, count[0], count[1], count[2], count[3]);
+    expect_drops_and_flag(count, "DROP_CLEAR against drops");
 
     // The tile's own count has every drop, those before the clear and the one in its cycle among them
     check_tile_drops("TILE_DROPS after DROP_CLEAR against drops", copies_done);
@@ -2009,7 +2267,7 @@
 
     // State after reset
     read_status(status);
-    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[11:8] !== 4'b0) begin
+    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[12:8] !== 5'b0) begin
       error($sformatf("STATUS 0x%08x after reset", status));
     end
     expect_register(REG_BIST_RESULT, '0, "BIST_RESULT after reset");
@@ -2075,7 +2333,7 @@
       reg_write(REG_TILE_DROPS + 12'(4 * lane), 32'hffff_ffff);
     end
     read_status(status);
-    if (status[11:8] !== 4'b0) begin
+    if (status[12:8] !== 5'b0) begin
       error($sformatf("STATUS 0x%08x after writes to read-only words", status));
     end
     check_tile_drops("TILE_DROPS after writes", 0);
@@ -2110,13 +2368,14 @@
     start_traffic();
     wait_traffic_done(20000, "ahb traffic");
     read_status(status);
-    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1) begin
+    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[STATUS_DROPPED] !== 1'b1) begin
       error($sformatf("STATUS 0x%08x after the traffic", status));
     end
     reg_write(REG_CTRL, 32'h2);
     for (int lane = 0; lane < LANES; lane++) begin
       expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after DROP_CLEAR");
     end
+    expect_dropped(0, "DROP_CLEAR");
     expect_no_bist("DROP_CLEAR");
     check_tile_drops("TILE_DROPS after DROP_CLEAR", 1);
 
@@ -2138,7 +2397,8 @@
       expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after CTRL 3");
     end
     read_status(status);
-    if (status[STATUS_BIST_RUNNING] !== 1'b1 || status[2:0] !== 3'(PHASE_BIST) || status[STATUS_BIST_DONE] !== 1'b0) begin
+    if (status[STATUS_BIST_RUNNING] !== 1'b1 || status[2:0] !== 3'(PHASE_BIST) || status[STATUS_BIST_DONE] !== 1'b0
+        || status[STATUS_DROPPED] !== 1'b0) begin
       error($sformatf("STATUS 0x%08x while BIST runs", status));
     end
     wait_bist_done(MBIST_LIMIT + 100, "ahb bist");
@@ -2148,6 +2408,8 @@
 
     test_palette_switch();
     test_clear_against_drops();
+    lane_drops_flag();
+    clear_against_last_drop();
   endtask
 
   // A reset in each clk cycle of one register access
@@ -2363,7 +2625,9 @@
     wait (frag_sent >= frag_tile_start[0] + 100);
     check_tile_drops({"TILE_DROPS before the first drain after ", what}, 0);
     wait (pix_seen >= 120 && surf_sent > QUADS + 10);
+    expect_dropped(1, {"before ", what, " in DRAIN"});
     reset_in_traffic(kind, $sformatf("%s in DRAIN", what));
+    if (kind == RESET_BUS) expect_dropped(1, {"after ", what, " in DRAIN"});
     check_tile_drops({"TILE_DROPS after ", what, " in DRAIN"}, (kind == RESET_BUS) ? 1 : 0);
     if (kind == RESET_BUS) begin
       wait (pix_seen >= QUADS + 30);
@@ -2382,10 +2646,12 @@
 
     // DROPS and TILE_DROPS cleared by rst_n
     if (kind != RESET_BUS) begin
+      expect_dropped(1, {"before ", what, " at idle"});
       pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
       for (int lane = 0; lane < LANES; lane++) begin
         expect_register(REG_DROPS + 12'(4 * lane), '0, {"DROPS after ", what});
       end
+      expect_dropped(0, {"after ", what, " at idle"});
       check_tile_drops({"TILE_DROPS after ", what}, 0);
     end
 
@@ -2394,6 +2660,7 @@
     access_during_reset(kind);
     reset_sweep(kind);
     check_tile_drops({"TILE_DROPS after the reset sweep of ", what}, (kind == RESET_BUS) ? tiles_total : 0);
+    expect_dropped(kind == RESET_BUS, {"after the reset sweep of ", what});
     tile_watch = 1;
 
     // Traffic again after the last reset
@@ -2402,6 +2669,9 @@
       start_traffic();
     end else begin
       reg_write(REG_CTRL, 32'h2);
+      expect_dropped(0, "DROP_CLEAR before hresetn");
+      pulse_reset(RESET_BUS, 0, BUS_RESET_CYCLES);
+      expect_dropped(0, "hresetn after DROP_CLEAR");
       replay("tileend", 30000);
     end
     wait_traffic_done(30000, {what, " final traffic"});
@@ -2420,6 +2690,7 @@
   localparam int CLEAR_LEAD = 10;
   localparam int PAIRS = 16;
   localparam int SATURATE_BEATS = 65540;
+  localparam int NEXT_TAIL = 48;
 
   // Lights of the case being built, two to a beat, as {kept, code}. They become fragments in one place,
   // which keeps the builders small.
@@ -2545,6 +2816,9 @@
   localparam int OWN_LAST_FRAGMENT = 2;
   localparam int OWN_SHORT_AFTER_LONG = 3;
   localparam int OWN_SATURATE = 4;
+  localparam int OWN_LANES = 5;
+  localparam int OWN_CLEAR_RACE = 6;
+  localparam int OWN_NEXT_TILE = 7;
 
   // Short tiles whose counts differ from one tile to the next in every lane
   function automatic void own_sweep(int count, bit empty_end);
@@ -2613,6 +2887,35 @@
     drops_total++;
   endfunction
 
+  // One drop a tile, in lane 0 to 3 in turn, and with OWN_CLEAR_RACE alone in the tile's last beat
+  function automatic void own_one_drop(int count, bit last_beat);
+    for (int tile = 0; tile < count; tile++) begin
+      if (last_beat) begin
+        own_fill(1);
+        own_beat(own_code(tile % LANES, 0, 2), 1'b1, '0, 1'b0);
+        own_close_tile(0);
+      end else begin
+        own_tile(tile % LANES == 0, tile % LANES == 1, tile % LANES == 2, tile % LANES == 3, 1);
+      end
+    end
+  endfunction
+
+  // A tile without drops, then one that drops in every lane early and goes on with lights that take free
+  // slots or merge
+  function automatic void own_next_tile(int pairs);
+    for (int pair = 0; pair < pairs; pair++) begin
+      own_tile(0, 0, 0, 0, 1);
+      own_fill(1);
+      for (int lane = 0; lane < LANES; lane++) begin
+        for (int count = 0; count <= (pair + lane) % 3; count++) own_push(own_code(lane, 0, 2));
+      end
+      for (int index = 0; index < 2 * NEXT_TAIL; index++) begin
+        own_push(own_code(index % LANES, 1 + (index / LANES) % (OWN_PIXELS - 1), 0));
+      end
+      own_close_tile(0);
+    end
+  endfunction
+
   function automatic void own_build(int kind, int count);
     own_case_start();
     case (kind)
@@ -2620,6 +2923,9 @@
       OWN_SWEEP_EMPTY_END:  own_sweep(count, 1);
       OWN_LAST_FRAGMENT:    own_last_fragment();
       OWN_SHORT_AFTER_LONG: own_short_after_long(count);
+      OWN_LANES:            own_one_drop(count, 0);
+      OWN_CLEAR_RACE:       own_one_drop(count, 1);
+      OWN_NEXT_TILE:        own_next_tile(count);
       default:              own_saturate();
     endcase
   endfunction
@@ -2821,6 +3127,154 @@
     end
   endtask
 
+  // Each lane drops one fragment of its own tile after a DROP_CLEAR. The flag and the counts are read while the
+  // tile runs and exactly once it has drained.
+  task automatic lane_drops_flag();
+    logic [31:0] counts [LANES];
+    clear_streams();
+    build_own(OWN_LANES, LANES, "drop flag by lane");
+    frag_pause_at = 0;
+    start_traffic();
+    for (int lane = 0; lane < LANES; lane++) begin
+      wait (frag_sent == frag_tile_start[lane] && pix_seen >= lane * QUADS);
+      reg_write(REG_CTRL, 32'h2);
+      counts = '{default: 0};
+      expect_drops_and_flag(counts, $sformatf("DROP_CLEAR before lane %0d drops", lane));
+      @(negedge clk);
+      frag_pause_at = (lane + 1 < LANES) ? frag_tile_start[lane + 1] : -1;
+      while (pix_seen < (lane + 1) * QUADS) begin
+        read_drops_and_flag($sformatf("lane %0d dropping", lane));
+      end
+      counts[lane] = 1;
+      expect_drops_and_flag(counts, $sformatf("lane %0d dropped", lane));
+    end
+    wait_traffic_done(20000, "drop flag by lane");
+  endtask
+
+  // Each tile's one drop is held back in its last beat and let go one cycle later into a DROP_CLEAR than for
+  // the tile before, so that the drop falls in the cycle of the clear or near it. Once the tile has drained
+  // its count is 1 or 0, and the flag must agree.
+  localparam int RACE_TILES = 12;
+  localparam int RACE_LEAD = 8;
+  localparam int RACE_SPAN = 6;
+
+  task automatic clear_against_last_drop();
+    int lane;
+    int counted;
+    int cleared;
+    clear_streams();
+    build_own(OWN_CLEAR_RACE, RACE_TILES, "DROP_CLEAR against a last drop");
+    frag_pause_at = frag_tile_start[1] - 1;
+    start_traffic();
+
+    counted = 0;
+    cleared = 0;
+    for (int tile = 0; tile < tiles_total; tile++) begin
+      lane = tile % LANES;
+      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
+      repeat (20) @(posedge clk);
+      u_ahb.acquire();
+      @(posedge hclk);
+      u_ahb.op_count = 1;
+      u_ahb.op_write[0] = 1'b1;
+      u_ahb.op_addr[0] = REG_CTRL;
+      u_ahb.op_wdata[0] = 32'h2;
+      u_ahb.op_size[0] = 3'd2;
+      u_ahb.op_trans[0] = 2'b10;
+      fork
+        begin
+          #(clk_period_ns * real'(RACE_LEAD));
+          u_ahb.execute();
+        end
+        begin
+          #(clk_period_ns * real'(tile % RACE_SPAN));
+          @(negedge clk);
+          frag_pause_at = (tile + 1 < tiles_total) ? frag_tile_start[tile + 2] - 1 : -1;
+        end
+      join
+      u_ahb.release_bus();
+
+      // The drop model bounds the counts, and the flag must follow them
+      wait (pix_seen >= (tile + 1) * QUADS);
+      read_drops_and_flag($sformatf("DROP_CLEAR against a last drop, tile %0d", tile));
+      if (seen_dropped[0] !== (seen_drops[lane] != 0) || seen_dropped[1] !== (seen_drops[lane] != 0)) begin
+        error($sformatf("DROP_CLEAR against a last drop, tile %0d: DROPPED reads %b and %b with DROPS%0d %0d", tile,
+                        seen_dropped[0], seen_dropped[1], lane, seen_drops[lane]));
+      end
+      if (seen_drops[lane] != 0) counted++;
+      else cleared++;
+    end
+    wait_traffic_done(20000, "DROP_CLEAR against a last drop");
+    $display("DROP_CLEAR against a last drop: %0d tiles, the drop counted in %0d and cleared in %0d", RACE_TILES,
+             counted, cleared);
+    if (counted == 0 || cleared == 0) begin
+      error("DROP_CLEAR against a last drop: the drop never fell on both sides of the clear");
+    end
+  endtask
+
+  // Pairs of a tile without drops and one with drops, after a DROP_CLEAR. STATUS, TILE_DROPS0..3, TILE_DROPS0
+  // again, DROPS0..3 and STATUS are read back to back, a little later after each quiet tile's pix_last, so that
+  // the next tile's drops fall before or among the reads. The drop model judges every count and flag, and a
+  // flag read beside the quiet tile's copy comes from the next tile's drops alone.
+  localparam int NEXT_PAIRS = 8;
+  localparam int NEXT_STEP = 3;
+
+  task automatic next_tile_drops();
+    localparam int OPS = 11;
+    int base;
+    int low;
+    int quiet;
+    int from_next;
+    int drops_tile;
+    logic [31:0] counts [LANES];
+    string what;
+    clear_streams();
+    base = copies_done;
+    build_own(OWN_NEXT_TILE, NEXT_PAIRS, "drops of the next tile");
+    frag_pause_at = 0;
+    start_traffic();
+
+    quiet = 0;
+    from_next = 0;
+    for (int pair = 0; pair < NEXT_PAIRS; pair++) begin
+      drops_tile = 2 * pair + 1;
+      what = $sformatf("drops of the next tile, pair %0d", pair);
+      wait (frag_sent == frag_tile_start[drops_tile - 1] && pix_seen >= (drops_tile - 1) * QUADS);
+      reg_write(REG_CTRL, 32'h2);
+      counts = '{default: 0};
+      expect_drops_and_flag(counts, {what, " after DROP_CLEAR"});
+      @(negedge clk);
+      frag_pause_at = (pair + 1 < NEXT_PAIRS) ? frag_tile_start[drops_tile + 1] : -1;
+
+      wait (pix_seen >= drops_tile * QUADS);
+      #(clk_period_ns * real'(NEXT_STEP * pair) + 1.0);
+      u_ahb.acquire();
+      u_ahb.op_count = OPS;
+      for (int index = 0; index < OPS; index++) begin
+        u_ahb.op_write[index] = 1'b0;
+        u_ahb.op_addr[index] = (index == 0 || index == OPS - 1) ? REG_STATUS :
+                               (index <= LANES + 1) ? REG_TILE_DROPS + 12'(4 * ((index - 1) % LANES)) :
+                               REG_DROPS + 12'(4 * (index - LANES - 2));
+        u_ahb.op_size[index] = 3'd2;
+        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
+      end
+      low = copies_done;
+      u_ahb.execute();
+      judge_sequence(low, copies_possible, what);
+      if (judge_flag_order(0, LANES + 2, OPS - 1, what)) begin
+        if (!seen_dropped[0]) quiet++;
+        else if (op_copy[1] == base + drops_tile) from_next++;
+      end
+      u_ahb.release_bus();
+    end
+    wait_traffic_done(20000, "drops of the next tile");
+    $display("drops of the next tile: %0d pairs, DROPPED read 0 in %0d and 1 beside the quiet tile's copy in %0d",
+             NEXT_PAIRS, quiet, from_next);
+    if (quiet == 0 || from_next == 0) begin
+      error("drops of the next tile: the reads did not find the flag both clear and set by the next tile alone");
+    end
+  endtask
+
   task automatic test_tile_drops();
     load_case("tileend");
     power_on_reset(0);
@@ -2850,6 +3304,7 @@
     sweep_clears();
     last_fragment_drops();
     short_after_long();
+    next_tile_drops();
     $display("tile_drops: %0d drains, %0d TILE_DROPS reads judged", copies_done, tile_reads);
   endtask
 
@@ -2866,10 +3321,13 @@
                       tile_drops_expected[0][1]));
     end
 
+    // Fewer polls over the long tile keep the run short
+    poll_during(200);
     start_traffic();
     wait (frag_sent >= SATURATE_BEATS / 2);
     check_tile_drops("saturating tile before its drain", 0);
     wait_traffic_done(150000, "saturation");
+    poll_summary("saturation");
     $display("saturation: tile drops %0d %0d %0d %0d, then %0d %0d %0d %0d", tile_drops_expected[0][0],
              tile_drops_expected[0][1], tile_drops_expected[0][2], tile_drops_expected[0][3],
              tile_drops_expected[1][0], tile_drops_expected[1][1], tile_drops_expected[1][2],

`timescale 1ns/1ps

// Estoril-LPA top-level testbench
module lpa_tb;
  import lpa_pkg::*;

  // Case streams
  localparam int RECORDS_MAX = 16384;
  localparam int SURF_MAX = 8192;
  localparam int FRAG_MAX = 16384;
  localparam int PIX_MAX = 8192;
  localparam int DROPS_MAX = 64;
  localparam int PALETTE_MAX = 64;
  localparam int TILES_MAX = SURF_MAX / QUADS;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PALETTE = 8'h01;
  localparam logic [7:0] OP_SURFACE = 8'h02;
  localparam logic [7:0] OP_FRAGMENT = 8'h03;
  localparam logic [7:0] OP_PIXEL = 8'h04;
  localparam logic [7:0] OP_DROPS = 8'h05;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_RESULT = 12'h008;
  localparam logic [11:0] REG_DROPS = 12'h010;
  localparam logic [11:0] REG_PALETTE = 12'h100;

  localparam int STATUS_IDLE = 4;
  localparam int STATUS_BIST_PENDING = 8;
  localparam int STATUS_BIST_RUNNING = 9;
  localparam int STATUS_BIST_DONE = 10;
  localparam int STATUS_BIST_FAIL = 11;

  localparam int PHASE_INIT = 0;
  localparam int PHASE_SURFACE = 1;
  localparam int PHASE_FRAGMENT = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_BIST = 4;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  localparam int RESET_MAIN = 0;
  localparam int RESET_BUS = 1;
  localparam int RESET_BOTH = 2;

  // Minimum reset lengths and the access rules around them
  localparam int MAIN_RESET_CYCLES = 10;
  localparam int BUS_RESET_CYCLES = 5;
  localparam int ERROR_EDGES = 8;

  localparam int INIT_CYCLES = 256;
  localparam int MBIST_LIMIT = 8000;
  localparam int DRAIN_LIMIT = (RESOLVE_CHANNELS == 3) ? QUADS : 3 * QUADS;
  localparam int SWITCH_MARGIN = 48;

  // Inputs change a little after the edge, because the design's clocks pass through a cell
  localparam real DRIVE_DELAY = 1.0;

  // Clocks and resets
  real  clk_period_ns = 9.615;
  real  hclk_period_ns = 20.0;
  real  hclk_phase_ns = 0.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Streams
  logic                       frag_valid = 1'b0;
  logic                       frag_ready;
  logic [2*FRAG_BITS-1:0]     frag_data = '0;
  logic [1:0]                 frag_keep = '0;
  logic                       frag_last = 1'b0;
  logic                       surf_valid = 1'b0;
  logic                       surf_ready;
  logic [LANES*SURF_BITS-1:0] surf_data = '0;
  logic                       pix_valid;
  logic                       pix_ready = 1'b0;
  logic [LANES*PIX_BITS-1:0]  pix_data;
  logic                       pix_last;

  // AHB-Lite
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  // Run state
  string       test_name = "";
  string       case_dir = "tests/cases";
  int unsigned seed = 1;
  int          watchdog_cycles = 200000;
  longint      cycle = 0;
  bit          checks_enabled = 0;
  int          errors = 0;
  string       first_error = "";
  int unsigned random_state [5];

  // Case data
  logic [255:0]              records [RECORDS_MAX];
  logic [127:0]              surf_beats [SURF_MAX];
  logic [130:0]              frag_beats [FRAG_MAX];
  int                        frag_barrier [FRAG_MAX];
  int                        frag_tile_start [TILES_MAX + 1];
  logic [192:0]              pix_beats [PIX_MAX];
  logic [191:0]              pix_alt [QUADS];
  logic [127:0]              drops_values [DROPS_MAX];
  int                        drops_position [DROPS_MAX];
  logic [3:0]                palette_class [PALETTE_MAX];
  logic [31:0]               palette_rg [PALETTE_MAX];
  logic [31:0]               palette_b [PALETTE_MAX];
  int surf_total = 0;
  int frag_total = 0;
  int pix_total = 0;
  int drops_total = 0;
  int palette_total = 0;
  int tiles_total = 0;

  // Stream control
  bit streams_enable = 0;
  bit streams_clear = 0;
  int stream_epoch = 0;
  int surf_gap_percent = 0;
  int frag_gap_percent = 0;
  int pix_stall_percent = 0;
  bit surf_pause = 0;
  int frag_pause_at = -1;
  bit pix_hold = 0;

  // Stream progress
  int     surf_sent = 0;
  int     frag_sent = 0;
  int     pix_seen = 0;
  int     tiles_opened = 0;
  int     tiles_closed = 0;
  int     frag_tiles_done = 0;
  int     drops_due = 0;
  int     drops_checked = 0;
  longint init_guard_until = 0;

  // Throughput
  bit     frag_window_open = 0;
  longint frag_window_start = 0;
  longint frag_window_fragments = 0;
  longint frag_cycles_total = 0;
  longint frag_fragments_total = 0;
  bit     drain_active = 0;
  bit     drain_stalled = 0;
  longint drain_first_cycle = 0;
  int     drain_cycles_max = 0;
  int     drains_timed = 0;

  // BIST
  bit     bist_done_last = 0;
  bit     bist_window = 0;
  bit     bist_start_seen = 0;
  longint bist_start_cycle = 0;
  longint bist_request_cycle = 0;
  bit     bist_blocks_tiles = 0;
  longint bist_blocks_from = 0;
  int     bist_runs_started = 0;
  int     bist_runs_done = 0;
  int     mbist_cycles_max = 0;

  // Palette switch during a drain
  bit     switch_check = 0;
  bit     switch_seen [3];
  int     switch_quad [3];
  longint switch_deadline [3];

  // Register model
  logic [31:0] palette_model [2*CLASSES];
  int          sweep_outcomes [4];
  int          probe_outcomes [4];
  int          probe_age_min;
  int          probe_age_max;
  int          hclk_since_reset = 0;

  // Design
  lpa_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_keep    (frag_keep),
    .frag_last    (frag_last),
    .surf_valid   (surf_valid),
    .surf_ready   (surf_ready),
    .surf_data    (surf_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_last     (pix_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout;

  lpa_tb_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .reset_age            (hclk_since_reset),
    .sel                  (ahb_sel),
    .addr                 (ahb_addr),
    .trans                (ahb_trans),
    .write                (ahb_write),
    .size                 (ahb_size),
    .burst                (ahb_burst),
    .prot                 (ahb_prot),
    .wdata                (ahb_wdata),
    .readyout             (ahb_readyout),
    .rdata                (ahb_rdata),
    .resp                 (ahb_resp)
  );

  // Port rules
  lpa_tb_handshake #(.WIDTH(2*FRAG_BITS + 3), .NAME("fragment port")) u_frag_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (checks_enabled),
    .valid   (frag_valid),
    .ready   (frag_ready),
    .payload ({frag_last, frag_keep, frag_data})
  );

  lpa_tb_handshake #(.WIDTH(LANES*SURF_BITS), .NAME("surface port")) u_surf_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (checks_enabled),
    .valid   (surf_valid),
    .ready   (surf_ready),
    .payload (surf_data)
  );

  lpa_tb_handshake #(.WIDTH(LANES*PIX_BITS + 1), .NAME("pixel port")) u_pix_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (checks_enabled),
    .valid   (pix_valid),
    .ready   (pix_ready),
    .payload ({pix_last, pix_data})
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
    end
  end

  realtime clk_edge_ns = 0.0;
  realtime hclk_edge_ns = 0.0;

  always @(posedge clk) begin
    cycle++;
    clk_edge_ns = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edge_ns = $realtime;
  end

  // Resets move asynchronously, but never on an edge, where the bench's own checks would race them
  task automatic leave_clock_edges();
    #0.3;
    while ($realtime - clk_edge_ns < 0.3 || $realtime - hclk_edge_ns < 0.3) begin
      #0.5;
    end
  endtask

  always @(posedge hclk) begin
    if (!rst_n || !hresetn) begin
      hclk_since_reset = 0;
    end else begin
      hclk_since_reset++;
    end
  end

  // Reporting
  function automatic void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    int total;
    string reason;
    total = errors + u_ahb.protocol_errors + u_frag_rules.errors + u_surf_rules.errors + u_pix_rules.errors;
    reason = first_error;
    if (reason == "") begin
      if (u_ahb.protocol_errors != 0) reason = {"AHB ", u_ahb.first_protocol_error};
      else if (u_frag_rules.errors != 0) reason = {"fragment port ", u_frag_rules.first_error};
      else if (u_surf_rules.errors != 0) reason = {"surface port ", u_surf_rules.first_error};
      else if (u_pix_rules.errors != 0) reason = {"pixel port ", u_pix_rules.first_error};
    end
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", total, reason);
    end
    $finish;
  endfunction

  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  // Register helpers
  function automatic logic [11:0] palette_address(int color_class, bit blue);
    return REG_PALETTE + 12'(8 * color_class) + (blue ? 12'h004 : 12'h000);
  endfunction

  function automatic logic [31:0] palette_read_mask(int index);
    return (index % 2 == 1) ? 32'h0000_ffff : 32'hffff_ffff;
  endfunction

  // An ERROR is allowed only while the bridge may still be recovering from a reset
  function automatic bit error_allowed(int age);
    return !rst_n || !hresetn || age <= ERROR_EDGES;
  endfunction

  // One server makes every register access, with the retries that a reset allows
  bit          reg_busy = 0;
  int          reg_requests = 0;
  int          reg_served = 0;
  bit          reg_request_write = 0;
  logic [11:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic [31:0] reg_result_data = '0;
  bit          reg_result_ok = 0;

  task automatic reg_access(input bit is_write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit ok);
    while (reg_busy) begin
      @(posedge hclk);
    end
    reg_busy = 1;
    reg_request_write = is_write;
    reg_request_address = address;
    reg_request_data = write_data;
    reg_requests++;
    wait (reg_served == reg_requests);
    read_data = reg_result_data;
    ok = reg_result_ok;
    reg_busy = 0;
  endtask

  initial begin : register_server
    int status;
    bit done;
    forever begin
      wait (reg_served != reg_requests);
      reg_result_ok = 0;
      reg_result_data = '0;
      done = 0;
      for (int attempt = 0; attempt < 100 && !done; attempt++) begin
        u_ahb.transfer(reg_request_write, reg_request_address, reg_request_data, 3'd2, reg_result_data, status);
        if (status == OKAY) begin
          reg_result_ok = 1;
          done = 1;
        end else if (status == HUNG) begin
          error($sformatf("access to 0x%03x got no response", reg_request_address));
          done = 1;
        end else if (status == ERROR && !error_allowed(u_ahb.last_reset_age)) begin
          error($sformatf("%s of 0x%03x got ERROR %0d hclk cycles after reset",
                          reg_request_write ? "write" : "read", reg_request_address, u_ahb.last_reset_age));
          done = 1;
        end else begin
          @(posedge hclk);
        end
      end
      if (!done) begin
        error($sformatf("access to 0x%03x never completed with OKAY", reg_request_address));
      end
      reg_served++;
    end
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, address, '0, data, ok);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    int index;
    reg_access(1'b1, address, data, unused, ok);
    index = int'(address[11:2]) - int'(REG_PALETTE[11:2]);
    if (ok && index >= 0 && index < 2 * CLASSES) begin
      palette_model[index] = data & palette_read_mask(index);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_phase(input int phase, input int limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[2:0] == 3'(phase)) begin
        return;
      end
      if (cycle - start > limit) begin
        error($sformatf("%s: phase %0d not reached in %0d cycles, STATUS 0x%08x", what, phase, limit, status));
        return;
      end
    end
  endtask

  task automatic check_palette_model(input string what);
    logic [31:0] data;
    for (int index = 0; index < 2 * CLASSES; index++) begin
      reg_read(REG_PALETTE + 12'(4 * index), data);
      if (data !== palette_model[index]) begin
        error($sformatf("%s: palette word %0d reads 0x%08x, expected 0x%08x", what, index, data,
                        palette_model[index]));
      end
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string path;
    int    handle;
    bit    ended;
    logic [7:0] opcode;
    path = {case_dir, "/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);

    for (int index = 0; index < RECORDS_MAX; index++) begin
      records[index] = '0;
    end
    $readmemh(path, records);

    surf_total = 0;
    frag_total = 0;
    pix_total = 0;
    drops_total = 0;
    palette_total = 0;
    tiles_total = 0;
    frag_tile_start[0] = 0;
    ended = 0;
    for (int index = 0; index < RECORDS_MAX && !ended; index++) begin
      opcode = records[index][255:248];
      case (opcode)
        OP_END: begin
          ended = 1;
        end
        OP_PALETTE: begin
          palette_class[palette_total] = records[index][243:240];
          palette_rg[palette_total] = records[index][63:32];
          palette_b[palette_total] = records[index][31:0];
          palette_total++;
        end
        OP_SURFACE: begin
          surf_beats[surf_total] = records[index][127:0];
          surf_total++;
        end
        OP_FRAGMENT: begin
          frag_beats[frag_total] = records[index][130:0];
          frag_barrier[frag_total] = drops_total;
          frag_total++;
          if (records[index][130]) begin
            tiles_total++;
            frag_tile_start[tiles_total] = frag_total;
          end
        end
        OP_PIXEL: begin
          pix_beats[pix_total] = records[index][192:0];
          pix_total++;
        end
        OP_DROPS: begin
          drops_values[drops_total] = records[index][127:0];
          drops_position[drops_total] = pix_total;
          drops_total++;
        end
        default: begin
          error($sformatf("%s: record %0d has opcode 0x%02x", path, index, opcode));
        end
      endcase
    end

    if (!ended) begin
      error($sformatf("%s: no END record", path));
    end
    if (surf_total != QUADS * tiles_total || pix_total != QUADS * tiles_total || tiles_total == 0) begin
      error($sformatf("%s: %0d surface beats, %0d pixel beats and %0d tiles do not agree", path, surf_total,
                      pix_total, tiles_total));
    end
    $display("case %s: %0d tiles, %0d fragment beats, %0d drop checks", name, tiles_total, frag_total,
             drops_total);
  endtask

  // Surface source
  function automatic void surface_taken();
    int tile;
    tile = surf_sent / QUADS;
    if (surf_sent % QUADS == 0) begin
      tiles_opened++;
      if (tile >= 1 && frag_tiles_done < tile) begin
        error($sformatf("surface of tile %0d taken before tile %0d's frag_last", tile, tile - 1));
      end
      if (tile >= 2 && tiles_closed < tile - 1) begin
        error($sformatf("surface of tile %0d taken while tile %0d is still open", tile, tile - 2));
      end
      if (cycle < init_guard_until) begin
        error($sformatf("surface beat %0d taken %0d cycles before INIT can have ended", surf_sent,
                        init_guard_until - cycle));
      end
      if (bist_blocks_tiles && cycle > bist_blocks_from) begin
        error($sformatf("surface beat %0d opened a new tile while a BIST start was pending", surf_sent));
      end
    end
    if (bist_window) begin
      error("surface beat taken during BIST");
    end
  endfunction

  always @(posedge clk) begin : surface_source
    if (streams_clear) begin
      surf_valid <= #(DRIVE_DELAY) 1'b0;
      surf_sent = 0;
    end else begin
      if (surf_valid && surf_ready) begin
        surface_taken();
        surf_sent++;
      end
      if (!(surf_valid && !surf_ready)) begin
        if (streams_enable && !surf_pause && surf_sent < surf_total
            && random_below(0, 100) >= surf_gap_percent) begin
          surf_valid <= #(DRIVE_DELAY) 1'b1;
          surf_data <= #(DRIVE_DELAY) surf_beats[surf_sent];
        end else begin
          surf_valid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

  // Fragment source
  function automatic void fragment_taken();
    logic [130:0] beat;
    beat = frag_beats[frag_sent];
    if (bist_window) begin
      error("fragment beat taken during BIST");
    end
    if (surf_sent < (frag_tiles_done + 1) * QUADS) begin
      error($sformatf("fragment of tile %0d taken before its whole surface", frag_tiles_done));
    end
    if (!frag_window_open) begin
      frag_window_open = 1;
      frag_window_start = cycle;
      frag_window_fragments = 0;
    end
    frag_window_fragments += beat[128] + beat[129];
    if (beat[130]) begin
      frag_tiles_done++;
      frag_cycles_total += cycle - frag_window_start + 1;
      frag_fragments_total += frag_window_fragments;
      frag_window_open = 0;
    end
  endfunction

  always @(posedge clk) begin : fragment_source
    if (streams_clear) begin
      frag_valid <= #(DRIVE_DELAY) 1'b0;
      frag_sent = 0;
      frag_tiles_done = 0;
      frag_window_open = 0;
    end else begin
      if (checks_enabled && rst_n && frag_ready && frag_tiles_done > tiles_closed) begin
        error($sformatf("frag_ready high between tile %0d's frag_last and its pix_last", tiles_closed));
      end
      if (frag_valid && frag_ready) begin
        fragment_taken();
        frag_sent++;
      end
      if (!(frag_valid && !frag_ready)) begin
        if (streams_enable && frag_sent != frag_pause_at && frag_sent < frag_total
            && frag_barrier[frag_sent] <= drops_checked && random_below(1, 100) >= frag_gap_percent) begin
          frag_valid <= #(DRIVE_DELAY) 1'b1;
          {frag_last, frag_keep, frag_data} <= #(DRIVE_DELAY) frag_beats[frag_sent];
        end else begin
          frag_valid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

  // Pixel sink
  function automatic string lane_values(logic [191:0] value);
    return $sformatf("%012x %012x %012x %012x", value[47:0], value[95:48], value[143:96], value[191:144]);
  endfunction

  function automatic void check_switch(int quad);
    logic [15:0] seen;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit all_old;
    bit all_new;
    for (int channel = 0; channel < 3; channel++) begin
      all_old = 1;
      all_new = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        seen = pix_data[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS];
        old_value = pix_beats[pix_seen][PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS];
        new_value = pix_alt[quad][PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS];
        if (seen !== old_value) all_old = 0;
        if (seen !== new_value) all_new = 0;
      end
      if (!all_old && !all_new) begin
        error($sformatf("palette switch: quad %0d channel %0d is neither old nor new in all four lanes: %s",
                        quad, channel, lane_values(pix_data)));
      end else if (all_new) begin
        if (!switch_seen[channel]) begin
          switch_quad[channel] = quad;
        end
        switch_seen[channel] = 1;
      end else begin
        if (switch_seen[channel]) begin
          error($sformatf("palette switch: quad %0d channel %0d went back to the old colour", quad, channel));
        end
        if (cycle > switch_deadline[channel]) begin
          error($sformatf("palette switch: quad %0d channel %0d still old %0d cycles after the write", quad,
                          channel, cycle - switch_deadline[channel] + SWITCH_MARGIN));
        end
      end
    end
  endfunction

  function automatic void pixel_taken();
    int quad;
    int length;
    quad = pix_seen % QUADS;
    if (bist_window) begin
      error("pixel beat transferred during BIST");
    end
    if (frag_tiles_done <= pix_seen / QUADS) begin
      error($sformatf("pixel of tile %0d before its frag_last", pix_seen / QUADS));
    end
    if (pix_seen >= pix_total) begin
      error($sformatf("pixel beat %0d beyond the %0d expected", pix_seen, pix_total));
    end else if (switch_check && pix_seen < QUADS) begin
      check_switch(quad);
    end else if (pix_data !== pix_beats[pix_seen][191:0]) begin
      error($sformatf("tile %0d quad %0d: pix_data lanes 0..3 %s, expected %s", pix_seen / QUADS, quad,
                      lane_values(pix_data), lane_values(pix_beats[pix_seen][191:0])));
    end
    if (pix_last !== (quad == QUADS - 1)) begin
      error($sformatf("tile %0d quad %0d: pix_last is %b", pix_seen / QUADS, quad, pix_last));
    end

    if (quad == 0) begin
      drain_active = 1;
      drain_stalled = 0;
      drain_first_cycle = cycle;
    end
    if (quad == QUADS - 1) begin
      drain_active = 0;
      tiles_closed++;
      if (!drain_stalled) begin
        length = int'(cycle - drain_first_cycle + 1);
        drains_timed++;
        if (length > drain_cycles_max) drain_cycles_max = length;
        if (length > DRAIN_LIMIT) begin
          error($sformatf("tile %0d took %0d cycles from first to last quad with pix_ready high",
                          pix_seen / QUADS, length));
        end
      end
    end

    pix_seen++;
    while (drops_due < drops_total && drops_position[drops_due] <= pix_seen) begin
      drops_due++;
    end
  endfunction

  always @(posedge clk) begin : pixel_sink
    if (streams_clear) begin
      pix_ready <= #(DRIVE_DELAY) 1'b0;
      pix_seen = 0;
      drain_active = 0;
      drops_due = 0;
      tiles_opened = 0;
      tiles_closed = 0;
    end else begin
      if (checks_enabled && pix_valid && pix_ready) begin
        pixel_taken();
      end
      if (drain_active && !pix_ready) begin
        drain_stalled = 1;
      end
      pix_ready <= #(DRIVE_DELAY) streams_enable && !pix_hold && random_below(2, 100) >= pix_stall_percent;
    end
  end

  // Drop counters at the case's checkpoints
  initial begin : drops_checker
    logic [31:0] value;
    int epoch;
    int index;
    logic [31:0] seen [LANES];
    forever begin
      @(posedge clk);
      if (checks_enabled && streams_enable && drops_checked < drops_due) begin
        epoch = stream_epoch;
        index = drops_checked;
        for (int lane = 0; lane < LANES; lane++) begin
          reg_read(REG_DROPS + 12'(4 * lane), value);
          seen[lane] = value;
        end
        if (epoch == stream_epoch && index == drops_checked) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (seen[lane] !== drops_values[index][32*lane +: 32]) begin
              error($sformatf("DROPS%0d reads %0d after %0d pixel beats, expected %0d", lane, seen[lane],
                              drops_position[index], drops_values[index][32*lane +: 32]));
            end
          end
          drops_checked++;
        end
      end
    end
  end

  // Ports while rst_n is low
  always @(posedge clk) begin
    if (!rst_n) begin
      init_guard_until = cycle + INIT_CYCLES;
      if (checks_enabled) begin
        if (frag_ready !== 1'b0 || surf_ready !== 1'b0) begin
          error($sformatf("ready high in reset: frag_ready %b surf_ready %b", frag_ready, surf_ready));
        end
        if (pix_valid !== 1'b0) begin
          error("pix_valid high in reset");
        end
      end
    end
  end

  // BIST runs seen at the pins
  always @(posedge clk) begin : bist_monitor
    int length;
    if (!checks_enabled || !rst_n) begin
      bist_done_last = 0;
      bist_window = 0;
      bist_start_seen = 0;
      bist_blocks_tiles = 0;
    end else begin
      if (!bist_done && bist_done_last) begin
        bist_runs_started++;
        bist_start_seen = 1;
        bist_start_cycle = cycle;
        bist_window = 1;
        if (tiles_opened != tiles_closed) begin
          error($sformatf("BIST started with %0d tiles open", tiles_opened - tiles_closed));
        end
      end
      if (bist_done && !bist_done_last) begin
        bist_runs_done++;
        length = int'(bist_start_seen ? cycle - bist_start_cycle : cycle - bist_request_cycle);
        if (length > mbist_cycles_max) mbist_cycles_max = length;
        if (length > MBIST_LIMIT) begin
          error($sformatf("BIST took %0d cycles", length));
        end
        bist_window = 0;
        bist_start_seen = 0;
        bist_blocks_tiles = 0;
        init_guard_until = cycle + INIT_CYCLES - 2;
      end
      if (bist_window && (surf_ready || frag_ready || pix_valid)) begin
        error($sformatf("port active during BIST: surf_ready %b frag_ready %b pix_valid %b", surf_ready,
                        frag_ready, pix_valid));
      end
      bist_done_last = bist_done;
    end
  end

  // AHB-Lite: IDLE transfers get a zero-wait OKAY
  bit ahb_data_phase = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_data_phase = 0;
      if (checks_enabled && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
        error($sformatf("readyout %b resp %b during hresetn", ahb_readyout, ahb_resp));
      end
    end else begin
      if (checks_enabled && !ahb_data_phase && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
        error($sformatf("IDLE data phase answered with readyout %b resp %b", ahb_readyout, ahb_resp));
      end
      if (ahb_readyout) begin
        ahb_data_phase = ahb_sel && ahb_trans[1];
      end
    end
  end

  // Stream control
  task automatic clear_streams();
    @(negedge clk);
    streams_enable = 0;
    streams_clear = 1;
    stream_epoch++;
    @(negedge clk);
    streams_clear = 0;
    drops_checked = 0;
    frag_pause_at = -1;
    switch_check = 0;
  endtask

  task automatic write_palette();
    for (int index = 0; index < palette_total; index++) begin
      reg_write(palette_address(palette_class[index], 0), palette_rg[index]);
      reg_write(palette_address(palette_class[index], 1), palette_b[index]);
    end
  endtask

  task automatic start_traffic();
    write_palette();
    check_palette_model("palette before traffic");
    @(negedge clk);
    streams_enable = 1;
  endtask

  task automatic wait_traffic_done(input int limit, input string what);
    longint start;
    start = cycle;
    while (pix_seen < pix_total || drops_checked < drops_total) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: traffic stalled, %0d of %0d surface beats, %0d of %0d fragment beats, %0d of %0d pixel beats, %0d of %0d drop checks",
                        what, surf_sent, surf_total, frag_sent, frag_total, pix_seen, pix_total, drops_checked,
                        drops_total));
        return;
      end
    end
    if (surf_sent != surf_total || frag_sent != frag_total) begin
      error($sformatf("%s: every pixel arrived with %0d surface and %0d fragment beats unsent", what,
                      surf_total - surf_sent, frag_total - frag_sent));
    end
  endtask

  // Resets
  task automatic pulse_reset(input int kind, input int main_cycles, input int bus_cycles);
    leave_clock_edges();
    if (kind != RESET_BUS) begin
      rst_n = 1'b0;
      for (int index = 0; index < 2 * CLASSES; index++) begin
        palette_model[index] = '0;
      end
    end
    if (kind != RESET_MAIN) begin
      hresetn = 1'b0;
    end
    fork
      begin
        if (kind != RESET_BUS) begin
          #(main_cycles * clk_period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != RESET_MAIN) begin
          #(bus_cycles * hclk_period_ns);
          hresetn = 1'b1;
        end
      end
    join
  endtask

  // Both resets are released for a few cycles before they are asserted. A
  // synchronizer that starts at 0 would otherwise give the design's reset no
  // falling edge, and flops behind a closed clock gate would keep their start
  // values in simulation.
  task automatic power_on_reset(input bit random_start);
    repeat (random_start ? 20 : 4) @(posedge clk);
    #(clk_period_ns * real'(50 + random_below(4, 900)) / 1000.0);
    fork
      pulse_reset(RESET_BOTH, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
      begin
        repeat (3) @(posedge clk);
        checks_enabled = 1;
      end
    join
  endtask

  // Stops and restarts the streams across a reset of the clk domain
  task automatic reset_in_traffic(input int kind, input string what);
    logic [31:0] status;
    @(posedge clk);
    #(clk_period_ns * real'(100 + random_below(4, 800)) / 1000.0);
    $display("%0.1f ns: %s at surface beat %0d, fragment beat %0d, pixel beat %0d", $realtime, what, surf_sent,
             frag_sent, pix_seen);
    fork
      pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
      begin
        if (kind != RESET_BUS) begin
          clear_streams();
        end
      end
    join
    if (kind != RESET_BUS) begin
      start_traffic();
    end else begin
      read_status(status);
    end
  endtask

  // Whole runs
  task automatic replay(input string name, input int limit);
    clear_streams();
    load_case(name);
    start_traffic();
    wait_traffic_done(limit, name);
  endtask

  task automatic test_workload();
    int  figure;
    load_case("workload");
    power_on_reset(0);
    start_traffic();
    wait_traffic_done(40000, "workload");
    if (frag_cycles_total == 0 || drains_timed == 0) begin
      error("workload: nothing measured");
      return;
    end
    figure = int'((frag_fragments_total * 1000) / frag_cycles_total);
    $display("FIGURE fragments_per_kcycle %0d", figure);
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
    if (figure < 2000) begin
      error($sformatf("fragments_per_kcycle %0d: %0d fragments in %0d cycles", figure, frag_fragments_total,
                      frag_cycles_total));
    end
  endtask

  task automatic test_merge();
    load_case("merge");
    power_on_reset(0);
    start_traffic();
    wait_traffic_done(20000, "merge");
  endtask

  task automatic test_tileend();
    load_case("tileend");
    power_on_reset(0);
    start_traffic();
    wait_traffic_done(20000, "tileend");
  endtask

  task automatic test_occlude();
    load_case("occlude");
    power_on_reset(0);
    start_traffic();
    wait_traffic_done(20000, "occlude");
    clear_streams();
    pulse_reset(RESET_MAIN, MAIN_RESET_CYCLES, 0);
    replay("zero", 20000);
  endtask

  task automatic test_stalls();
    longint hold_start;
    load_case("workload");
    power_on_reset(0);
    surf_gap_percent = 30;
    frag_gap_percent = 30;
    pix_stall_percent = 40;
    start_traffic();

    // pix_ready low from before tile 1 drains until long after it could have finished
    wait (pix_seen >= QUADS);
    @(negedge clk);
    pix_hold = 1;
    wait (frag_sent >= frag_tile_start[2] || frag_sent == frag_total);
    hold_start = cycle;
    while (cycle - hold_start < 3 * QUADS) @(posedge clk);
    if (pix_seen != QUADS) begin
      error($sformatf("stalls: %0d pixel beats moved while pix_ready was low", pix_seen - QUADS));
    end
    @(negedge clk);
    pix_hold = 0;

    // And again in the middle of tile 2's drain
    if (tiles_total > 2) begin
      wait (pix_seen >= 2 * QUADS + 50);
      @(negedge clk);
      pix_hold = 1;
      repeat (500) @(posedge clk);
      @(negedge clk);
      pix_hold = 0;
    end
    wait_traffic_done(80000, "stalls");
  endtask

  // BIST
  task automatic bist_pin_pulse();
    @(negedge clk);
    #(clk_period_ns * real'(random_below(4, 1000)) / 2000.0);
    bist_start = 1'b1;
    bist_request_cycle = cycle;
    repeat (4) @(posedge clk);
    #1;
    bist_start = 1'b0;
  endtask

  task automatic bist_register_start();
    reg_write(REG_CTRL, 32'h1);
    bist_request_cycle = cycle;
  endtask

  // While a start is pending no new tile may open. The grace covers the pin's synchronizer.
  task automatic expect_pending_blocks_tiles(input int grace);
    bist_blocks_from = cycle + grace;
    bist_blocks_tiles = 1;
  endtask

  task automatic wait_bist_done(input int limit, input string what);
    longint start;
    start = cycle;
    while (!(bist_done && bist_runs_done > 0 && bist_done_last)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: bist_done not set after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_next_bist_done(input int limit, input string what);
    int done_before;
    longint start;
    done_before = bist_runs_done;
    start = cycle;
    while (bist_runs_done == done_before) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: no BIST run finished in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic check_bist_result(input logic [11:0] expected_flags, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_RUNNING] !== 1'b0
        || status[STATUS_BIST_PENDING] !== 1'b0 || status[STATUS_BIST_FAIL] !== (expected_flags != 0)) begin
      error($sformatf("%s: STATUS 0x%08x after a BIST run", what, status));
    end
    expect_register(REG_BIST_RESULT, {20'b0, expected_flags}, what);
    if (bist_done !== 1'b1 || bist_fail !== (expected_flags != 0)) begin
      error($sformatf("%s: bist_done %b bist_fail %b", what, bist_done, bist_fail));
    end
  endtask

  task automatic expect_no_bist(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BIST_PENDING] !== 1'b0 || status[STATUS_BIST_RUNNING] !== 1'b0) begin
      error($sformatf("%s: STATUS 0x%08x shows a BIST run", what, status));
    end
  endtask

  task automatic test_bist();
    logic [31:0] status;
    int runs_before;
    longint start;
    load_case("workload");
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "bist");

    // At idle by the pin; a second start while running has no effect
    fork
      bist_pin_pulse();
      begin
        repeat (20) @(posedge clk);
        bist_window = 1;
      end
    join
    read_status(status);
    if (status[2:0] !== 3'(PHASE_BIST) || status[STATUS_BIST_RUNNING] !== 1'b1) begin
      error($sformatf("bist: STATUS 0x%08x shortly after a start at idle", status));
    end
    repeat (500) @(posedge clk);
    bist_pin_pulse();
    reg_write(REG_CTRL, 32'h1);
    wait_next_bist_done(MBIST_LIMIT + 100, "bist at idle");
    check_bist_result('0, "bist at idle");
    runs_before = bist_runs_started;
    repeat (INIT_CYCLES + 50) @(posedge clk);
    expect_no_bist("start while running");
    if (bist_runs_started != runs_before || bist_done !== 1'b1) begin
      error("a start while BIST was running started another run");
    end

    // During FRAGMENT, by register
    frag_pause_at = frag_tile_start[3];
    start_traffic();
    wait (frag_sent >= frag_tile_start[0] + 200);
    bist_register_start();
    expect_pending_blocks_tiles(0);
    read_status(status);
    if (status[2:0] !== 3'(PHASE_FRAGMENT) || status[STATUS_IDLE] !== 1'b0 || status[STATUS_BIST_PENDING] !== 1'b1) begin
      error($sformatf("bist in FRAGMENT: STATUS 0x%08x", status));
    end
    wait_next_bist_done(4 * MBIST_LIMIT, "bist in FRAGMENT");
    check_bist_result('0, "bist in FRAGMENT");

    // During a drain, by the pin
    wait (pix_seen >= QUADS + 100);
    bist_pin_pulse();
    expect_pending_blocks_tiles(4);
    read_status(status);
    if (status[2:0] !== 3'(PHASE_DRAIN) || status[STATUS_BIST_PENDING] !== 1'b1) begin
      error($sformatf("bist in DRAIN: STATUS 0x%08x", status));
    end
    wait_next_bist_done(4 * MBIST_LIMIT, "bist in DRAIN");
    check_bist_result('0, "bist in DRAIN");

    // Just after tile 3's last surface beat, with the fragment source paused
    wait (surf_sent >= 4 * QUADS);
    @(negedge clk);
    if (frag_sent != frag_tile_start[3]) begin
      error($sformatf("bist after a surface: fragment source at beat %0d, not at tile 3's first", frag_sent));
    end
    runs_before = bist_runs_started;
    bist_register_start();
    expect_pending_blocks_tiles(0);
    start = cycle;
    while (cycle - start < 2000) @(posedge clk);
    read_status(status);
    if (status[STATUS_BIST_PENDING] !== 1'b1 || status[STATUS_BIST_RUNNING] !== 1'b0
        || bist_runs_started != runs_before) begin
      error($sformatf("bist with a surface loaded: STATUS 0x%08x, the run did not wait for the tile", status));
    end
    @(negedge clk);
    frag_pause_at = -1;
    wait_next_bist_done(4 * MBIST_LIMIT, "bist after a surface");
    check_bist_result('0, "bist after a surface");
    wait_traffic_done(20000, "bist traffic");

    // At idle, a pin start from four cycles before to the cycle of a tile's first surface beat
    clear_streams();
    load_case("merge");
    for (int delay = 0; delay <= 4; delay++) begin
      clear_streams();
      surf_pause = 1;
      reg_write(REG_CTRL, 32'h2);
      start_traffic();
      repeat (5) @(negedge clk);
      fork
        begin
          #0.5;
          bist_start = 1'b1;
          bist_request_cycle = cycle;
          expect_pending_blocks_tiles(4);
          repeat (4) @(negedge clk);
          bist_start = 1'b0;
        end
        begin
          repeat (delay) @(negedge clk);
          surf_pause = 0;
        end
      join
      wait_next_bist_done(4 * MBIST_LIMIT, $sformatf("bist %0d cycles before a surface", delay));
      check_bist_result('0, $sformatf("bist %0d cycles before a surface", delay));
      wait_traffic_done(20000, $sformatf("bist %0d cycles before a surface", delay));
    end

    // During INIT: pending, then taken
    pulse_reset(RESET_MAIN, MAIN_RESET_CYCLES, 0);
    repeat (40) @(posedge clk);
    bist_register_start();
    read_status(status);
    if (status[STATUS_BIST_PENDING] !== 1'b1 || status[2:0] !== 3'(PHASE_INIT)) begin
      error($sformatf("bist in INIT: STATUS 0x%08x", status));
    end
    wait_next_bist_done(MBIST_LIMIT + INIT_CYCLES + 100, "bist in INIT");
    check_bist_result('0, "bist in INIT");

    // During rst_n: lost, and a pin held high through the release starts nothing
    clear_streams();
    runs_before = bist_runs_done;
    leave_clock_edges();
    rst_n = 1'b0;
    for (int index = 0; index < 2 * CLASSES; index++) palette_model[index] = '0;
    repeat (3) @(posedge clk);
    bist_start = 1'b1;
    fork
      begin
        logic [31:0] unused;
        int response;
        u_ahb.transfer(1'b1, REG_CTRL, 32'h1, 3'd2, unused, response);
        if (response != ERROR) begin
          error("CTRL write during rst_n did not get ERROR");
        end
      end
      begin
        repeat (30) @(posedge clk);
      end
    join
    leave_clock_edges();
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    bist_start = 1'b0;
    repeat (INIT_CYCLES) @(posedge clk);
    read_status(status);
    if (status[STATUS_BIST_PENDING] !== 1'b0 || status[STATUS_BIST_RUNNING] !== 1'b0
        || status[STATUS_BIST_DONE] !== 1'b0 || status[2:0] !== 3'(PHASE_SURFACE)) begin
      error($sformatf("bist during rst_n: STATUS 0x%08x", status));
    end

    // Traffic after all of it
    start_traffic();
    wait_traffic_done(20000, "bist final traffic");
    if (bist_runs_done != 10) begin
      error($sformatf("bist: %0d runs finished, expected 10", bist_runs_done));
    end
    $display("bist: %0d runs, the longest %0d cycles", bist_runs_done, mbist_cycles_max);
    $display("FIGURE mbist_cycles %0d", mbist_cycles_max);
  endtask

  // One macro fails, named by +fault_macro=u_stackN.u_mem_NAME
  function automatic int find_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return start;
    end
    return -1;
  endfunction

  task automatic test_bist_fault();
    string macro_name;
    int position;
    int lane;
    int memory;
    if (!$value$plusargs("fault_macro=%s", macro_name)) begin
      error("bist_fault needs +fault_macro");
      return;
    end
    position = find_text(macro_name, "u_stack");
    lane = (position < 0) ? -1 : macro_name.getc(position + 7) - "0";
    memory = (find_text(macro_name, "surf") >= 0) ? 0 : (find_text(macro_name, "slot0") >= 0) ? 1 :
             (find_text(macro_name, "slot1") >= 0) ? 2 : -1;
    if (lane < 0 || lane >= LANES || memory < 0) begin
      error($sformatf("cannot name a macro from %s", macro_name));
      return;
    end
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "bist_fault");
    bist_register_start();
    wait_bist_done(MBIST_LIMIT + 100, "bist_fault");
    check_bist_result(12'(1) << (3 * lane + memory), $sformatf("fault in %s", macro_name));
    $display("bist_fault: %s failed as flag %0d", macro_name, 3 * lane + memory);
  endtask

  // Two tiles of one class for the palette switch, with both colours expected
  task automatic build_switch_case(input int color_class, input logic [47:0] old_colour,
                                   input logic [47:0] new_colour);
    int pixel;
    int x;
    int y;
    logic [15:0] intensity;
    logic [63:0] fragment;
    logic [191:0] old_quad;
    logic [191:0] new_quad;
    tiles_total = 2;
    surf_total = 2 * QUADS;
    frag_total = 0;
    pix_total = 2 * QUADS;
    drops_total = 0;
    palette_total = 0;
    frag_tile_start[0] = 0;
    for (int tile = 0; tile < 2; tile++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        surf_beats[tile * QUADS + quad] = '0;
      end
      for (int beat = 0; beat < 512; beat++) begin
        for (int half = 0; half < 2; half++) begin
          pixel = 2 * beat + half;
          intensity = 16'(16'h2000 + ((pixel * 97) & 16'h7fff));
          fragment = {2'b0, 10'(pixel), 8'hff, 24'd0, 4'(color_class), intensity};
          frag_beats[frag_total][64*half +: 64] = fragment;
        end
        frag_beats[frag_total][130:128] = {beat == 511, 2'b11};
        frag_barrier[frag_total] = 0;
        frag_total++;
      end
      frag_tile_start[tile + 1] = frag_total;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x = ((quad & 15) << 1) | (lane & 1);
        y = ((quad >> 4) << 1) | (lane >> 1);
        pixel = 32 * y + x;
        intensity = 16'(16'h2000 + ((pixel * 97) & 16'h7fff));
        for (int channel = 0; channel < 3; channel++) begin
          old_quad[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS] =
            16'((64'(old_colour[16*channel +: 16]) * 64'(intensity) * 8) >> 19);
          new_quad[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS] =
            16'((64'(new_colour[16*channel +: 16]) * 64'(intensity) * 8) >> 19);
        end
      end
      pix_beats[quad] = {quad == QUADS - 1, old_quad};
      pix_alt[quad] = new_quad;
      pix_beats[QUADS + quad] = {quad == QUADS - 1, new_quad};
    end
  endtask

  // A tile for DROP_CLEAR against drops. Two strong lights fill 32 pixels of each lane, and then every beat
  // of a stretch carries a weak light that lane 0 drops and one that lanes 1, 2 and 3 drop in turn. No
  // fragment waits, because its pixel differs from the lane's last one, so the lanes drop in step and lane 0
  // drops in every cycle of the stretch.
  localparam int CLEAR_PIXELS = 32;
  localparam int CLEAR_FILL_BEATS = 4 * CLEAR_PIXELS;
  localparam int CLEAR_STRETCH = 96;
  localparam logic [15:0] CLEAR_STRONG [2] = '{16'h4000, 16'h2000};

  function automatic logic [9:0] clear_pixel(int lane, int index);
    int quad;
    quad = (QUADS / CLEAR_PIXELS) * index;
    return 10'(32 * (2 * (quad / 16) + lane / 2) + 2 * (quad % 16) + lane % 2);
  endfunction

  task automatic build_clear_case();
    logic [47:0] colour [2];
    logic [191:0] quad_value;
    logic [63:0] pixel_value;
    int beat;
    colour[0] = {16'h2000, 16'h4000, 16'h8000};
    colour[1] = {16'hffff, 16'h3000, 16'h1000};
    tiles_total = 1;
    surf_total = QUADS;
    pix_total = QUADS;
    drops_total = 0;
    frag_tile_start[0] = 0;
    for (int quad = 0; quad < QUADS; quad++) begin
      surf_beats[quad] = '0;
    end

    // Palette: classes 1 and 2 as above, class 3 white
    palette_total = 3;
    for (int index = 0; index < 2; index++) begin
      palette_class[index] = 4'(index + 1);
      palette_rg[index] = colour[index][31:0];
      palette_b[index] = {16'h0, colour[index][47:32]};
    end
    palette_class[2] = 4'd3;
    palette_rg[2] = 32'hffff_ffff;
    palette_b[2] = 32'h0000_ffff;

    // Both slots of every chosen pixel, two lanes a beat
    beat = 0;
    for (int light = 0; light < 2; light++) begin
      for (int index = 0; index < CLEAR_PIXELS; index++) begin
        for (int pair = 0; pair < 2; pair++) begin
          for (int half = 0; half < 2; half++) begin
            frag_beats[beat][64*half +: 64] = {2'b0, clear_pixel(2 * pair + half, index), 8'hff, 24'd0,
                                               4'(light + 1), CLEAR_STRONG[light]};
          end
          frag_beats[beat][130:128] = 3'b011;
          beat++;
        end
      end
    end

    // The stretch of weak lights, all dropped
    for (int index = 0; index < CLEAR_STRETCH; index++) begin
      frag_beats[beat][63:0] = {2'b0, clear_pixel(0, index % CLEAR_PIXELS), 8'h01, 24'd0, 4'd3, 16'h0010};
      frag_beats[beat][127:64] = {2'b0, clear_pixel(1 + index % 3, (index / 3) % CLEAR_PIXELS), 8'h01, 24'd0, 4'd3,
                                  16'h0010};
      frag_beats[beat][130:128] = {index == CLEAR_STRETCH - 1, 2'b11};
      beat++;
    end
    frag_total = beat;
    frag_tile_start[1] = beat;
    for (int index = 0; index < beat; index++) begin
      frag_barrier[index] = 0;
    end

    // Resolved pixels: both strong lights over all eight samples, or nothing
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int channel = 0; channel < 3; channel++) begin
          pixel_value = '0;
          if (quad % (QUADS / CLEAR_PIXELS) == 0) begin
            for (int light = 0; light < 2; light++) begin
              pixel_value += 64'(colour[light][16*channel +: 16]) * 64'(CLEAR_STRONG[light]) * 8;
            end
            pixel_value = pixel_value >> 19;
          end
          quad_value[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS] =
            (pixel_value > 64'hffff) ? 16'hffff : pixel_value[15:0];
        end
      end
      pix_beats[quad] = {quad == QUADS - 1, quad_value};
    end
  endtask

  // DROP_CLEAR is performed within the stretch, so a drop falls in its cycle. Every lane must then count
  // the drops of the beats from one common beat on, and no other.
  task automatic test_clear_against_drops();
    logic [31:0] count [LANES];
    int first_counted;
    int expected;
    clear_streams();
    build_clear_case();
    start_traffic();
    wait (frag_sent >= CLEAR_FILL_BEATS + CLEAR_STRETCH / 3);
    reg_write(REG_CTRL, 32'h2);
    wait_traffic_done(20000, "DROP_CLEAR against drops");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(REG_DROPS + 12'(4 * lane), count[lane]);
    end
    if (count[0] == 0 || count[0] >= CLEAR_STRETCH) begin
      error($sformatf("DROP_CLEAR against drops: DROPS0 reads %0d of %0d, the clear was not performed among them",
                      count[0], CLEAR_STRETCH));
      return;
    end
    first_counted = CLEAR_STRETCH - int'(count[0]);
    for (int lane = 1; lane < LANES; lane++) begin
      expected = 0;
      for (int index = first_counted; index < CLEAR_STRETCH; index++) begin
        if (index % 3 == lane - 1) expected++;
      end
      if (count[lane] !== 32'(expected)) begin
        error($sformatf("DROP_CLEAR against drops: DROPS%0d reads %0d, expected %0d from beat %0d on as in lane 0",
                        lane, count[lane], expected, first_counted));
      end
    end
    $display("DROP_CLEAR against drops: counted from beat %0d of %0d, DROPS0..3 %0d %0d %0d %0d", first_counted,
             CLEAR_STRETCH, count[0], count[1], count[2], count[3]);
  endtask

  task automatic test_palette_switch();
    localparam int SWITCH_CLASS = 5;
    int switch_write_quad;
    logic [47:0] old_colour;
    logic [47:0] new_colour;
    old_colour = {16'hc000, 16'h6000, 16'h9000};
    new_colour = {16'h1800, 16'hf000, 16'h3000};
    clear_streams();
    build_switch_case(SWITCH_CLASS, old_colour, new_colour);
    reg_write(palette_address(SWITCH_CLASS, 0), {old_colour[31:16], old_colour[15:0]});
    reg_write(palette_address(SWITCH_CLASS, 1), {16'h0, old_colour[47:32]});
    for (int channel = 0; channel < 3; channel++) begin
      switch_seen[channel] = 0;
      switch_deadline[channel] = 64'h7fff_ffff_ffff_ffff;
    end
    switch_check = 1;
    frag_pause_at = frag_tile_start[1];
    @(negedge clk);
    streams_enable = 1;

    // Both writes complete during tile 0's drain and before tile 1's frag_last
    wait (pix_seen >= 64);
    reg_write(palette_address(SWITCH_CLASS, 0), {new_colour[31:16], new_colour[15:0]});
    switch_deadline[0] = cycle + SWITCH_MARGIN;
    switch_deadline[1] = cycle + SWITCH_MARGIN;
    reg_write(palette_address(SWITCH_CLASS, 1), {16'h0, new_colour[47:32]});
    switch_deadline[2] = cycle + SWITCH_MARGIN;
    switch_write_quad = pix_seen;
    if (pix_seen >= QUADS - 16) begin
      error($sformatf("palette switch: writes finished only at quad %0d", pix_seen));
    end
    @(negedge clk);
    frag_pause_at = -1;
    wait_traffic_done(20000, "palette switch");
    for (int channel = 0; channel < 3; channel++) begin
      if (!switch_seen[channel]) begin
        error($sformatf("palette switch: channel %0d never switched in the tile", channel));
      end
    end
    $display("palette switch: writes done at quad %0d, red, green and blue new from quads %0d, %0d and %0d",
             switch_write_quad, switch_quad[0], switch_quad[1], switch_quad[2]);
  endtask

  // Back to back, each transfer's address phase is on the bus while the one before it is answered, so the
  // slave must take it in the second cycle of an ERROR. The failed writes aim at the words read after them.
  task automatic pipelined_after_error();
    localparam int COUNT = 6;
    logic        is_write [COUNT] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    logic [2:0]  size [COUNT] = '{3'd1, 3'd2, 3'd0, 3'd2, 3'd3, 3'd2};
    bit          blue [COUNT] = '{0, 0, 0, 0, 1, 1};
    int          expected [COUNT] = '{ERROR, OKAY, ERROR, OKAY, ERROR, OKAY};
    logic [31:0] value;
    value = random_next(3);

    u_ahb.acquire();
    u_ahb.op_count = COUNT;
    for (int index = 0; index < COUNT; index++) begin
      u_ahb.op_write[index] = is_write[index];
      u_ahb.op_addr[index] = palette_address(9, blue[index]);
      u_ahb.op_size[index] = size[index];
      u_ahb.op_wdata[index] = (index == 1) ? value : ~value;
      u_ahb.op_trans[index] = 2'b10;
    end
    u_ahb.execute();
    for (int index = 0; index < COUNT; index++) begin
      if (u_ahb.op_status[index] != expected[index]) begin
        error($sformatf("transfer %0d of a sequence with ERRORs got status %0d, expected %0d", index,
                        u_ahb.op_status[index], expected[index]));
      end
    end
    if (u_ahb.op_rdata[3] !== value) begin
      error($sformatf("read behind an ERROR gave 0x%08x after writing 0x%08x", u_ahb.op_rdata[3], value));
    end
    if (u_ahb.op_rdata[5] !== palette_model[19]) begin
      error($sformatf("read behind a failed write gave 0x%08x, expected 0x%08x", u_ahb.op_rdata[5],
                      palette_model[19]));
    end
    palette_model[18] = value;
    u_ahb.release_bus();
    check_palette_model("palette after transfers behind ERRORs");
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    int response;
    logic [11:0] unmapped [9];
    unmapped = '{12'h00c, 12'h020, 12'h03c, 12'h0fc, 12'h180, 12'h1fc, 12'h400, 12'h800, 12'hffc};

    load_case("merge");
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "ahb");

    // State after reset
    read_status(status);
    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[11:8] !== 4'b0) begin
      error($sformatf("STATUS 0x%08x after reset", status));
    end
    expect_register(REG_BIST_RESULT, '0, "BIST_RESULT after reset");
    expect_register(REG_CTRL, '0, "CTRL");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after reset");
    end
    check_palette_model("palette after reset");

    // Palette write and read back
    for (int index = 0; index < 2 * CLASSES; index++) begin
      reg_write(REG_PALETTE + 12'(4 * index), random_next(3));
    end
    check_palette_model("palette read back");

    // Back to back, each read right behind its write
    u_ahb.acquire();
    u_ahb.op_count = 5;
    for (int index = 0; index < 4; index++) begin
      u_ahb.op_write[index] = (index % 2 == 0);
      u_ahb.op_addr[index] = palette_address(2, index >= 2);
      u_ahb.op_size[index] = 3'd2;
      u_ahb.op_wdata[index] = random_next(3);
    end
    u_ahb.op_write[4] = 1'b0;
    u_ahb.op_addr[4] = REG_STATUS;
    u_ahb.op_size[4] = 3'd2;
    for (int index = 0; index < 5; index++) begin
      u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
    end
    u_ahb.execute();
    for (int index = 0; index < 5; index++) begin
      if (u_ahb.op_status[index] != OKAY) begin
        error($sformatf("back-to-back transfer %0d got status %0d", index, u_ahb.op_status[index]));
      end
    end
    for (int index = 1; index < 4; index += 2) begin
      value = u_ahb.op_wdata[index - 1] & palette_read_mask(index == 3 ? 1 : 0);
      if (u_ahb.op_rdata[index] !== value) begin
        error($sformatf("back-to-back read of 0x%03x gave 0x%08x after writing 0x%08x", u_ahb.op_addr[index],
                        u_ahb.op_rdata[index], value));
      end
    end
    palette_model[4] = u_ahb.op_wdata[0];
    palette_model[5] = u_ahb.op_wdata[2] & 32'h0000_ffff;
    u_ahb.release_bus();

    // BUSY is answered like IDLE
    u_ahb.busy_cycle();

    // Unmapped words and CTRL read 0 and ignore writes
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], '0, "unmapped word");
    end
    reg_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, '0, "CTRL");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_BIST_RESULT, 32'hffff_ffff);
    reg_write(REG_DROPS, 32'hffff_ffff);
    read_status(status);
    if (status[11:8] !== 4'b0) begin
      error($sformatf("STATUS 0x%08x after writes to read-only words", status));
    end
    check_palette_model("palette after writes elsewhere");

    // ahb_addr[1:0] is ignored
    u_ahb.transfer(1'b0, palette_address(7, 0) + 12'd2, '0, 3'd2, data, response);
    if (response != OKAY || data !== palette_model[14]) begin
      error($sformatf("read of PAL_RG[7] with address bits 1:0 set gave 0x%08x, status %0d", data, response));
    end
    reg_write(palette_address(7, 1) + 12'd3, 32'h0000_5a5a);

    // Other sizes get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.transfer(1'b1, palette_address(6, 0), 32'hdead_beef, 3'(size), data, response);
      if (response != ERROR) begin
        error($sformatf("write of size %0d got status %0d", size, response));
      end
      u_ahb.transfer(1'b0, palette_address(6, 0), '0, 3'(size), data, response);
      if (response != ERROR) begin
        error($sformatf("read of size %0d got status %0d", size, response));
      end
    end
    check_palette_model("palette after other sizes");

    // Transfers behind ERROR responses
    pipelined_after_error();

    // Traffic, with the case's drop counts, then DROP_CLEAR
    start_traffic();
    wait_traffic_done(20000, "ahb traffic");
    read_status(status);
    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1) begin
      error($sformatf("STATUS 0x%08x after the traffic", status));
    end
    reg_write(REG_CTRL, 32'h2);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after DROP_CLEAR");
    end
    expect_no_bist("DROP_CLEAR");

    // Drop counts again, then both CTRL bits at once
    replay("merge", 20000);
    reg_write(REG_CTRL, 32'h3);
    bist_request_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after CTRL 3");
    end
    read_status(status);
    if (status[STATUS_BIST_RUNNING] !== 1'b1 || status[2:0] !== 3'(PHASE_BIST) || status[STATUS_BIST_DONE] !== 1'b0) begin
      error($sformatf("STATUS 0x%08x while BIST runs", status));
    end
    wait_bist_done(MBIST_LIMIT + 100, "ahb bist");
    check_bist_result('0, "ahb bist");
    wait_phase(PHASE_SURFACE, 2 * INIT_CYCLES, "after BIST");

    test_palette_switch();
    test_clear_against_drops();
  endtask

  // A reset in each clk cycle of one register access
  task automatic sweep_step(input int kind, input int offset);
    int          operation;
    int          target;
    int          probe;
    logic [11:0] target_address;
    logic [11:0] probe_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] probe_old;
    logic [31:0] probe_value;
    logic [31:0] data;
    logic [31:0] status;
    int          response;
    int          probe_response;
    int          probe_age;
    bit          bist_write;

    operation = offset % 3;
    bist_write = (operation == 2) && (kind != RESET_BUS);
    target = (2 * offset + 3) % (2 * CLASSES);
    probe = (target + 7) % (2 * CLASSES);
    target_address = REG_PALETTE + 12'(4 * target);
    probe_address = REG_PALETTE + 12'(4 * probe);
    old_value = palette_model[target];
    new_value = random_next(3) & palette_read_mask(target);
    probe_value = random_next(3) & palette_read_mask(probe);

    fork
      begin
        if (bist_write) begin
          u_ahb.transfer(1'b1, REG_CTRL, 32'h1, 3'd2, data, response);
        end else begin
          u_ahb.transfer(operation != 1, target_address, new_value, 3'd2, data, response);
        end
      end
      begin
        wait (ahb_trans == 2'b10);
        repeat (offset) @(posedge clk);
        #(clk_period_ns * real'(50 + random_below(4, 900)) / 1000.0);
        pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);

        // The first access after the release
        probe_old = palette_model[probe];
        u_ahb.transfer(1'b1, probe_address, probe_value, 3'd2, data, probe_response);
        probe_age = u_ahb.last_reset_age;
      end
    join

    sweep_outcomes[response]++;
    probe_outcomes[probe_response]++;
    if (probe_age < probe_age_min) probe_age_min = probe_age;
    if (probe_age > probe_age_max) probe_age_max = probe_age;
    if (response == HUNG || probe_response == HUNG) begin
      error($sformatf("reset sweep offset %0d: an access hung", offset));
      return;
    end
    if (kind == RESET_MAIN && response == ABORTED) begin
      error($sformatf("reset sweep offset %0d: access ended without a response", offset));
    end
    if (probe_response == ERROR && !error_allowed(probe_age)) begin
      error($sformatf("reset sweep offset %0d: first access after the reset got ERROR at age %0d", offset,
                      probe_age));
    end

    // Target word: cleared by rst_n, or written at most once under hresetn
    reg_read(target_address, data);
    if (kind == RESET_BUS) begin
      if (operation == 1 && response == OKAY && u_ahb.last_data !== old_value) begin
        error($sformatf("reset sweep offset %0d: read gave 0x%08x, expected 0x%08x", offset, u_ahb.last_data,
                        old_value));
      end
      if (operation != 1 && response == OKAY && data !== new_value) begin
        error($sformatf("reset sweep offset %0d: acknowledged write lost, 0x%08x", offset, data));
      end else if (operation != 1 && response == ERROR && data !== old_value) begin
        error($sformatf("reset sweep offset %0d: write with ERROR landed, 0x%08x", offset, data));
      end else if (data !== old_value && data !== new_value) begin
        error($sformatf("reset sweep offset %0d: word %0d reads 0x%08x, neither 0x%08x nor 0x%08x", offset, target,
                        data, old_value, new_value));
      end
      palette_model[target] = data;
    end else if (data !== '0) begin
      error($sformatf("reset sweep offset %0d: word %0d reads 0x%08x after rst_n, a write was replayed", offset,
                      target, data));
    end

    // Probe word: performed exactly when acknowledged
    reg_read(probe_address, data);
    if (probe_response == OKAY) begin
      if (data !== probe_value) begin
        error($sformatf("reset sweep offset %0d: first access after the reset acknowledged but reads 0x%08x",
                        offset, data));
      end
    end else if (data !== probe_old) begin
      error($sformatf("reset sweep offset %0d: first access after the reset got ERROR but landed", offset));
    end
    palette_model[probe] = data;

    // No replayed BIST start
    if (bist_write) begin
      repeat (INIT_CYCLES + 40) @(posedge clk);
      expect_no_bist($sformatf("reset sweep offset %0d", offset));
    end

    // Two more words
    for (int index = 0; index < 2; index++) begin
      target = random_below(3, 2 * CLASSES);
      expect_register(REG_PALETTE + 12'(4 * target), palette_model[target],
                      $sformatf("reset sweep offset %0d", offset));
    end
  endtask

  task automatic reset_sweep(input int kind);
    longint start;
    int duration;
    for (int index = 0; index < 2 * CLASSES; index++) begin
      reg_write(REG_PALETTE + 12'(4 * index), random_next(3));
    end
    wait (ahb_trans == 2'b00);
    @(posedge clk);
    start = cycle;
    reg_write(palette_address(3, 0), 32'h1234_5678);
    duration = int'(cycle - start);
    $display("register write takes %0d clk cycles", duration);
    for (int index = 0; index < 4; index++) begin
      sweep_outcomes[index] = 0;
      probe_outcomes[index] = 0;
    end
    probe_age_min = 1 << 30;
    probe_age_max = 0;
    for (int offset = 0; offset <= duration + 2; offset++) begin
      sweep_step(kind, offset);
    end
    check_palette_model("after the reset sweep");
    $display("reset sweep: %0d accesses ended OKAY, %0d ERROR, %0d cut off", sweep_outcomes[OKAY],
             sweep_outcomes[ERROR], sweep_outcomes[ABORTED]);
    $display("reset sweep: first accesses after, %0d OKAY and %0d ERROR, address phase %0d to %0d hclk edges after the release",
             probe_outcomes[OKAY], probe_outcomes[ERROR], probe_age_min, probe_age_max);
  endtask

  // Accesses while a reset is held
  task automatic access_during_reset(input int kind);
    logic [31:0] data;
    int response;
    if (kind == RESET_MAIN) begin
      for (int index = 0; index < 2 * CLASSES; index++) palette_model[index] = '0;
      leave_clock_edges();
      rst_n = 1'b0;
      repeat (2) @(posedge hclk);
      u_ahb.transfer(1'b0, REG_STATUS, '0, 3'd2, data, response);
      if (response != ERROR) begin
        error($sformatf("read during rst_n got status %0d", response));
      end
      repeat (MAIN_RESET_CYCLES) @(posedge clk);
      leave_clock_edges();
      rst_n = 1'b1;
    end else begin
      // The hclk monitor checks readyout and resp meanwhile
      pulse_reset(kind, 3 * MAIN_RESET_CYCLES, 3 * BUS_RESET_CYCLES);
    end
  endtask

  task automatic test_reset(input int kind);
    string what;
    what = (kind == RESET_MAIN) ? "rst_n" : (kind == RESET_BUS) ? "hresetn" : "both resets";
    load_case("tileend");
    power_on_reset(kind == RESET_BOTH);

    // In mid traffic: FRAGMENT of tile 0, then tile 0's drain with tile 1's surface loading
    start_traffic();
    wait (frag_sent >= frag_tile_start[0] + 150);
    reset_in_traffic(kind, $sformatf("%s in FRAGMENT", what));
    wait (pix_seen >= 120 && surf_sent > QUADS + 10);
    reset_in_traffic(kind, $sformatf("%s in DRAIN", what));
    if (kind == RESET_BUS) begin
      wait (pix_seen >= QUADS + 30);
      fork
        begin
          logic [31:0] status;
          read_status(status);
        end
        begin
          repeat (3) @(posedge hclk);
          pulse_reset(kind, 0, BUS_RESET_CYCLES);
        end
      join
    end
    wait_traffic_done(30000, what);

    // DROPS cleared by rst_n
    if (kind != RESET_BUS) begin
      pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_register(REG_DROPS + 12'(4 * lane), '0, {"DROPS after ", what});
      end
    end

    // Accesses during the reset, then the sweep over one access
    access_during_reset(kind);
    reset_sweep(kind);

    // Traffic again after the last reset
    if (kind != RESET_BUS) begin
      clear_streams();
      start_traffic();
    end else begin
      reg_write(REG_CTRL, 32'h2);
      replay("tileend", 30000);
    end
    wait_traffic_done(30000, {what, " final traffic"});
  endtask

  // Too many errors to be worth reading on
  initial begin
    wait (errors >= 20);
    finish_run();
  end

  // Watchdog
  initial begin
    wait (test_name != "");
    repeat (watchdog_cycles) @(posedge clk);
    error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Test selection
  initial begin
    string name;
    for (int index = 0; index < 2 * CLASSES; index++) begin
      palette_model[index] = '0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    random_state[0] = 32'h9e37_79b9 ^ seed;
    for (int stream = 1; stream < 5; stream++) begin
      random_state[stream] = random_state[stream - 1] * 32'd1664525 + 32'd1013904223;
      if (random_state[stream] == 0) random_state[stream] = 32'h1;
    end
    u_ahb.random_state = random_state[4] | 32'h1;
    hclk_phase_ns = hclk_period_ns * real'(random_below(4, 1000)) / 1000.0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end

    case (name)
      "workload":   watchdog_cycles = 60000;
      "merge":      watchdog_cycles = 30000;
      "occlude":    watchdog_cycles = 40000;
      "tileend":    watchdog_cycles = 30000;
      "stalls":     watchdog_cycles = 100000;
      "bist":       watchdog_cycles = 120000;
      "bist_fault": watchdog_cycles = 30000;
      "ahb":        watchdog_cycles = 80000;
      default:      watchdog_cycles = 150000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    test_name = name;

    case (name)
      "workload":   test_workload();
      "merge":      test_merge();
      "occlude":    test_occlude();
      "tileend":    test_tileend();
      "stalls":     test_stalls();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "ahb":        test_ahb();
      "reset_main": test_reset(RESET_MAIN);
      "reset_bus":  test_reset(RESET_BUS);
      "reset_both": test_reset(RESET_BOTH);
      default:      error($sformatf("unknown test %s", name));
    endcase

    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule

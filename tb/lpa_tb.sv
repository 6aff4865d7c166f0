`timescale 1ns/1ps

// Estoril-LPA top-level testbench
module lpa_tb;
  import lpa_pkg::*;

  // Case streams
  localparam int RECORDS_MAX = 16384;
  localparam int SURF_MAX = 16384;
  localparam int FRAG_MAX = 69632;
  localparam int PIX_MAX = 16384;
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
  localparam logic [11:0] REG_TILE_DROPS = 12'h020;
  localparam logic [11:0] REG_PALETTE = 12'h100;

  localparam int STATUS_IDLE = 4;
  localparam int STATUS_BIST_PENDING = 8;
  localparam int STATUS_BIST_RUNNING = 9;
  localparam int STATUS_BIST_DONE = 10;
  localparam int STATUS_BIST_FAIL = 11;
  localparam int STATUS_DROPPED = 12;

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
  localparam int INIT_EDGES = 270;
  localparam int MBIST_LIMIT = 8000;
  localparam int DRAIN_LIMIT = (RESOLVE_CHANNELS == 3) ? QUADS : 3 * QUADS;
  localparam int SWITCH_MARGIN = 48;

  // Tile drop counts
  localparam logic [15:0] TILE_COUNT_MAX = 16'hffff;
  localparam int COPIES_MAX = 1024;
  localparam int MODEL_COUNT = 0;
  localparam int MODEL_COMPARE = 1;
  localparam int MODEL_FILL = 2;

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

  // Reset pulses, in edges of their own clock
  string reset_names [2] = '{"rst_n", "hresetn"};
  int    reset_pulses [2] = '{0, 0};
  int    reset_edges [2] = '{0, 0};
  int    reset_edges_min [2] = '{1 << 30, 1 << 30};
  int    reset_edges_max [2] = '{0, 0};

  // INIT after each release of rst_n
  int     init_edges_expected = INIT_EDGES;
  bit     init_counting = 0;
  bit     init_extended = 0;
  int     init_edges = 0;
  int     init_checks = 0;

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

  // Reference merge of the bench's own fragments
  int          tile_drops_expected [TILES_MAX][LANES];
  logic [31:0] model_slots [LANES][QUADS][2];
  logic [47:0] model_palette [CLASSES];

  // TILE_DROPS as they may stand: one copy for each drain since the release of rst_n. A copy cannot come
  // before its tile's frag_last is taken and must come before its first quad is offered.
  logic [15:0] copy_counts [COPIES_MAX][LANES];
  realtime     copy_offered_time [COPIES_MAX];
  int          copies_possible = 0;
  int          copies_done = 0;
  int          copies_checked = 0;
  int          tiles_offered = 0;
  int          main_reset_falls = 0;
  bit          tile_watch = 0;
  int          tile_reads = 0;

  // DROPS0..3 as they may stand since the last clear or rst_n. The floor is the larger of the drops of the tiles
  // already offered and the last count read, and the ceiling holds every tile whose fragments have started. A
  // tile's drops can be counted once its first fragment is taken, and all of them are by the time its first
  // quad is offered.
  longint      drops_floor [LANES] = '{default: 0};
  longint      drops_sure [LANES] = '{default: 0};
  longint      drops_ceiling [LANES] = '{default: 0};
  int          drop_tiles_started = 0;
  int          drop_tiles_sure = 0;
  int          dropped_outcomes [3] = '{0, 0, 0};
  bit          status_poll = 0;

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
    if (init_checks == 0) begin
      total++;
      if (reason == "") reason = "INIT length never measured";
      $display("ERROR: INIT length never measured");
    end
    $display("INIT took %0d clk edges after %0d releases of rst_n", init_edges_expected, init_checks);
    foreach (reset_names[index]) begin
      if (reset_pulses[index] != 0) begin
        $display("%s: %0d pulses of %0d to %0d edges", reset_names[index], reset_pulses[index],
                 reset_edges_min[index], reset_edges_max[index]);
      end
    end
    if (dropped_outcomes[0] + dropped_outcomes[1] + dropped_outcomes[2] != 0) begin
      $display("DROPPED judged in %0d STATUS reads: %0d open, %0d fixed at 0, %0d fixed at 1",
               dropped_outcomes[0] + dropped_outcomes[1] + dropped_outcomes[2], dropped_outcomes[0],
               dropped_outcomes[1], dropped_outcomes[2]);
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

  // Drop flag
  int poll_gap = 16;

  task automatic expect_dropped(input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_DROPPED] !== expected) begin
      error($sformatf("%s: STATUS 0x%08x, DROPPED expected %b", what, status, expected));
    end
  endtask

  // Software's polling during traffic: DROPS0..3, then STATUS, each judged by the drop model
  initial begin : status_poller
    logic [31:0] value;
    forever begin
      wait (status_poll && streams_enable);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(REG_DROPS + 12'(4 * lane), value);
      end
      read_status(value);
      repeat (poll_gap) @(posedge clk);
    end
  end

  task automatic poll_during(input int gap);
    dropped_outcomes = '{0, 0, 0};
    poll_gap = gap;
    status_poll = 1;
  endtask

  // The polls must have met the flag fixed both ways, or they proved nothing
  task automatic poll_summary(input string what);
    status_poll = 0;
    $display("%s: DROPPED open in %0d polled STATUS reads, fixed at 0 in %0d and at 1 in %0d", what,
             dropped_outcomes[0], dropped_outcomes[1], dropped_outcomes[2]);
    if (dropped_outcomes[1] == 0 || dropped_outcomes[2] == 0) begin
      error($sformatf("%s: the STATUS polls never found DROPPED fixed at both values", what));
    end
  endtask

  // STATUS at op first, DROPS0..3 from op counts on and STATUS at op last, in one back-to-back sequence
  // without a clear. The counts only grow, so the first flag needs a count that is not 0, and such a count
  // needs the last flag.
  logic [31:0] seen_drops [LANES];
  bit          seen_dropped [2];

  function automatic bit judge_flag_order(int first, int counts, int last, string what);
    bit any;
    for (int index = 0; index < u_ahb.op_count; index++) begin
      if (u_ahb.op_status[index] != OKAY) begin
        error($sformatf("%s: read %0d of 0x%03x got status %0d", what, index, u_ahb.op_addr[index],
                        u_ahb.op_status[index]));
        return 0;
      end
    end
    any = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      seen_drops[lane] = u_ahb.op_rdata[counts + lane];
      if (seen_drops[lane] != 0) any = 1;
    end
    seen_dropped[0] = u_ahb.op_rdata[first][STATUS_DROPPED];
    seen_dropped[1] = u_ahb.op_rdata[last][STATUS_DROPPED];
    if (seen_dropped[0] && !any) begin
      error($sformatf("%s: DROPPED read 1 before DROPS0..3 all read 0", what));
    end
    if (any && !seen_dropped[1]) begin
      error($sformatf("%s: DROPPED read 0 after DROPS0..3 read %0d %0d %0d %0d", what, seen_drops[0],
                      seen_drops[1], seen_drops[2], seen_drops[3]));
    end
    return 1;
  endfunction

  task automatic read_drops_and_flag(input string what);
    u_ahb.acquire();
    u_ahb.op_count = LANES + 2;
    for (int index = 0; index < LANES + 2; index++) begin
      u_ahb.op_write[index] = 1'b0;
      u_ahb.op_addr[index] = (index == 0 || index == LANES + 1) ? REG_STATUS : REG_DROPS + 12'(4 * (index - 1));
      u_ahb.op_size[index] = 3'd2;
      u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
    end
    u_ahb.execute();
    void'(judge_flag_order(0, 1, LANES + 1, what));
    u_ahb.release_bus();
  endtask

  // Exact outcome once no drop is under way
  task automatic expect_drops_and_flag(input logic [31:0] counts [LANES], input string what);
    bit any;
    read_drops_and_flag(what);
    any = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts[lane] != 0) any = 1;
      if (seen_drops[lane] !== counts[lane]) begin
        error($sformatf("%s: DROPS%0d reads %0d, expected %0d", what, lane, seen_drops[lane], counts[lane]));
      end
    end
    if (seen_dropped[0] !== any || seen_dropped[1] !== any) begin
      error($sformatf("%s: DROPPED reads %b and %b around DROPS0..3, expected %b", what, seen_dropped[0],
                      seen_dropped[1], any));
    end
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

  // Reference merge and resolve
  function automatic longint weakness(logic [31:0] slot);
    return longint'(slot[19:0]) * longint'($countones(slot[31:24]));
  endfunction

  // Returns 1 when the lane drops a fragment, the new one or the weaker slot it replaces
  function automatic bit model_fragment(int tile, logic [63:0] fragment, output int lane);
    logic [9:0]  pixel;
    int          quad;
    logic [7:0]  mask;
    logic [3:0]  color_class;
    logic [19:0] intensity;
    logic [31:0] surface;
    logic [20:0] total;
    int          weaker;
    pixel = fragment[61:52];
    lane = int'({pixel[5], pixel[0]});
    quad = int'({pixel[9:6], pixel[4:1]});
    mask = fragment[51:44];
    color_class = fragment[19:16];
    intensity = 20'(fragment[15:0]);
    surface = surf_beats[tile * QUADS + quad][SURF_BITS*lane +: SURF_BITS];
    if (surface[23:0] < fragment[43:20]) mask &= ~surface[31:24];
    if (mask == 0) return 0;

    for (int slot = 0; slot < 2; slot++) begin
      if (model_slots[lane][quad][slot] != 0 && model_slots[lane][quad][slot][23:20] == color_class) begin
        total = 21'(model_slots[lane][quad][slot][19:0]) + 21'(intensity);
        model_slots[lane][quad][slot] = {model_slots[lane][quad][slot][31:24] | mask, color_class,
                                         total[20] ? 20'hfffff : total[19:0]};
        return 0;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (model_slots[lane][quad][slot] == 0) begin
        model_slots[lane][quad][slot] = {mask, color_class, intensity};
        return 0;
      end
    end

    weaker = (weakness(model_slots[lane][quad][0]) <= weakness(model_slots[lane][quad][1])) ? 0 : 1;
    if (longint'(intensity) * longint'($countones(mask)) > weakness(model_slots[lane][quad][weaker])) begin
      model_slots[lane][quad][weaker] = {mask, color_class, intensity};
    end
    return 1;
  endfunction

  function automatic logic [191:0] model_quad(int quad);
    logic [191:0] value;
    logic [31:0]  slot;
    longint       total;
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < 3; channel++) begin
        total = 0;
        for (int index = 0; index < 2; index++) begin
          slot = model_slots[lane][quad][index];
          if (slot != 0) begin
            total += longint'(model_palette[slot[23:20]][CHANNEL_BITS*channel +: CHANNEL_BITS])
                     * longint'(slot[19:0]) * longint'($countones(slot[31:24]));
          end
        end
        total = total >> 19;
        value[PIX_BITS*lane + CHANNEL_BITS*channel +: CHANNEL_BITS] = (total > 64'hffff) ? 16'hffff : 16'(total);
      end
    end
    return value;
  endfunction

  // Each tile's drops in every lane. The quads are compared with the case's (MODEL_COMPARE) or become the
  // expected ones (MODEL_FILL), and the case's drop records must agree with the tiles' sums.
  function automatic void model_case(int mode, string what);
    int          lane;
    int          tile;
    int          wrong_quads;
    longint      sums [LANES];
    logic [191:0] quad_value;
    for (int index = 0; index < CLASSES; index++) model_palette[index] = '0;
    for (int index = 0; index < palette_total; index++) begin
      model_palette[palette_class[index]] = {palette_b[index][15:0], palette_rg[index]};
    end
    if (mode == MODEL_FILL) own_pack();
    wrong_quads = 0;
    for (tile = 0; tile < tiles_total; tile++) begin
      for (lane = 0; lane < LANES; lane++) begin
        tile_drops_expected[tile][lane] = 0;
        for (int quad = 0; quad < QUADS; quad++) model_slots[lane][quad] = '{'0, '0};
      end
      for (int entry = 2 * frag_tile_start[tile]; entry < 2 * frag_tile_start[tile + 1]; entry++) begin
        if (frag_beats[entry / 2][128 + entry % 2]
            && model_fragment(tile, frag_beats[entry / 2][64*(entry % 2) +: 64], lane)) begin
          tile_drops_expected[tile][lane]++;
        end
      end
      for (int quad = 0; quad < QUADS && mode != MODEL_COUNT; quad++) begin
        quad_value = model_quad(quad);
        if (mode == MODEL_FILL) begin
          pix_beats[tile * QUADS + quad] = {quad == QUADS - 1, quad_value};
        end else if (pix_beats[tile * QUADS + quad][191:0] !== quad_value) begin
          wrong_quads++;
        end
      end
    end
    if (wrong_quads != 0) begin
      error($sformatf("%s: the bench's merge gives %0d quads unlike the case's", what, wrong_quads));
    end

    // Drop records count from the start of the case
    for (int index = 0; index < drops_total; index++) begin
      for (lane = 0; lane < LANES; lane++) begin
        sums[lane] = 0;
        for (tile = 0; tile < drops_position[index] / QUADS; tile++) sums[lane] += tile_drops_expected[tile][lane];
        if (sums[lane] > 64'hffff_ffff) sums[lane] = 64'hffff_ffff;
        if (mode == MODEL_FILL) begin
          drops_values[index][32*lane +: 32] = 32'(sums[lane]);
        end else if (drops_values[index][32*lane +: 32] !== 32'(sums[lane])) begin
          error($sformatf("%s: the bench's merge gives lane %0d %0d drops by pixel beat %0d, the case %0d", what, lane,
                          sums[lane], drops_position[index], drops_values[index][32*lane +: 32]));
        end
      end
    end
  endfunction

  // One server runs the reference for every caller, so its body is elaborated once
  int    model_requests = 0;
  int    model_served = 0;
  int    model_mode;
  string model_what;

  task automatic run_model(input int mode, input string what);
    model_mode = mode;
    model_what = what;
    model_requests++;
    wait (model_served == model_requests);
  endtask

  int    own_kind;
  int    own_count_wanted;

  initial begin : model_server
    forever begin
      wait (model_served != model_requests);
      if (model_mode == MODEL_FILL) own_build(own_kind, own_count_wanted);
      model_case(model_mode, model_what);
      model_served++;
    end
  end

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
    run_model(MODEL_COMPARE, name);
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
    if (drop_tiles_started < tiles_total && frag_sent == frag_tile_start[drop_tiles_started]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        drops_ceiling[lane] += tile_drops_expected[drop_tiles_started][lane];
      end
      drop_tiles_started++;
    end
    if (!frag_window_open) begin
      frag_window_open = 1;
      frag_window_start = cycle;
      frag_window_fragments = 0;
    end
    frag_window_fragments += beat[128] + beat[129];
    if (beat[130]) begin
      copies_possible++;
      for (int lane = 0; lane < LANES; lane++) begin
        copy_counts[copies_possible % COPIES_MAX][lane] =
          (tile_drops_expected[frag_tiles_done][lane] > int'(TILE_COUNT_MAX)) ? TILE_COUNT_MAX
                                                                            : 16'(tile_drops_expected[frag_tiles_done][lane]);
      end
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
      tiles_offered = 0;
    end else begin
      // Before the first reset the block's outputs mean nothing; a start state with pix_valid high would count
      // a tile here that the reset does not take back
      if (rst_n && main_reset_falls > 0 && pix_valid === 1'b1 && pix_seen == QUADS * tiles_offered) begin
        if (tiles_offered >= drop_tiles_sure && tiles_offered < tiles_total) begin
          for (int lane = 0; lane < LANES; lane++) begin
            drops_sure[lane] += tile_drops_expected[tiles_offered][lane];
            if (drops_sure[lane] > drops_floor[lane]) drops_floor[lane] = drops_sure[lane];
          end
        end
        tiles_offered++;
        copies_done++;
        copy_offered_time[copies_done % COPIES_MAX] = $realtime;
      end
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

  // TILE_DROPS
  always @(negedge rst_n) begin
    main_reset_falls++;
    copies_possible = 0;
    copies_done = 0;
    drops_floor = '{default: 0};
    drops_sure = '{default: 0};
    drops_ceiling = '{default: 0};
    drop_tiles_sure = drop_tiles_started;
  end

  // Drop model
  function automatic string drops_text(longint counts [LANES]);
    return $sformatf("%0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
  endfunction

  // A clear performed in an access that started while tile first_open was the oldest not yet offered. That
  // tile's drops and those of the tiles started since may still count, and none of them surely does.
  function automatic void drops_cleared(int first_open);
    drops_floor = '{default: 0};
    drops_sure = '{default: 0};
    drops_ceiling = '{default: 0};
    for (int tile = first_open; tile < drop_tiles_started; tile++) begin
      for (int lane = 0; lane < LANES; lane++) drops_ceiling[lane] += tile_drops_expected[tile][lane];
    end
    drop_tiles_sure = drop_tiles_started;
  endfunction

  // 1 or 0 where the model fixes STATUS.DROPPED, else -1
  function automatic int dropped_model(longint floor [LANES]);
    int any_floor;
    int any_ceiling;
    any_floor = 0;
    any_ceiling = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (floor[lane] != 0) any_floor = 1;
      if (drops_ceiling[lane] != 0) any_ceiling = 1;
    end
    return any_floor ? 1 : any_ceiling ? -1 : 0;
  endfunction

  // Register accesses on the bus. DROP_CLEAR moves the model, and every STATUS and DROPS read is judged by
  // it, whichever task made the access. The floor is taken as the access starts and the ceiling as it ends.
  bit          bus_pending = 0;
  bit          bus_write = 0;
  logic [11:0] bus_address = '0;
  int          bus_falls = 0;
  int          bus_first_open = 0;
  longint      bus_floor [LANES];

  function automatic void bus_access_done();
    int lane;
    int expected;
    if (bus_write) begin
      if (bus_address[11:2] == REG_CTRL[11:2] && ahb_wdata[1]) drops_cleared(bus_first_open);
      return;
    end
    if (bus_falls != main_reset_falls || main_reset_falls == 0 || !rst_n || !checks_enabled) return;
    if (bus_address[11:2] == REG_STATUS[11:2]) begin
      expected = dropped_model(bus_floor);
      dropped_outcomes[expected + 1]++;
      if (expected >= 0 && ahb_rdata[STATUS_DROPPED] !== expected[0]) begin
        error($sformatf("STATUS 0x%08x: DROPPED is %b with DROPS0..3 at least %s and at most %s", ahb_rdata,
                        ahb_rdata[STATUS_DROPPED], drops_text(bus_floor), drops_text(drops_ceiling)));
      end
    end else if (bus_address[11:4] == REG_DROPS[11:4]) begin
      lane = int'(bus_address[3:2]);
      if (longint'(ahb_rdata) < bus_floor[lane] || longint'(ahb_rdata) > drops_ceiling[lane]) begin
        error($sformatf("DROPS%0d reads %0d, expected %0d to %0d", lane, ahb_rdata, bus_floor[lane],
                        drops_ceiling[lane]));
      end else if (longint'(ahb_rdata) > drops_floor[lane]) begin
        // Counts only grow until the next clear, so a count read is a floor from here on
        drops_floor[lane] = longint'(ahb_rdata);
      end
    end
  endfunction

  always @(posedge hclk) begin : register_monitor
    if (!hresetn) begin
      // An access cut off by hresetn may have been performed
      if (bus_pending && bus_write && bus_address[11:2] == REG_CTRL[11:2] && ahb_wdata[1]) begin
        drops_floor = '{default: 0};
        drops_sure = '{default: 0};
        drop_tiles_sure = drop_tiles_started;
      end
      bus_pending = 0;
    end else if (ahb_readyout) begin
      if (bus_pending && !ahb_resp) bus_access_done();
      bus_pending = ahb_sel && ahb_trans[1];
      if (bus_pending) begin
        bus_write = ahb_write;
        bus_address = ahb_addr;
        bus_falls = main_reset_falls;
        bus_first_open = tiles_offered;
        bus_floor = drops_floor;
      end
    end
  end

  function automatic logic [31:0] copy_value(int copy, int lane);
    if (copy == 0) return '0;
    return {16'(copy), copy_counts[copy % COPIES_MAX][lane]};
  endfunction

  function automatic string copy_text(int copy, int lane);
    logic [31:0] value;
    value = copy_value(copy, lane);
    return $sformatf("number %0d count %0d", value[31:16], value[15:0]);
  endfunction

  // The copy that a read of TILE_DROPS gave, among those that may have stood while it ran
  function automatic int tile_drops_match(int lane, logic [31:0] value, int low, int high, string what);
    string expected;
    tile_reads++;
    for (int copy = low; copy <= high; copy++) begin
      if (value === copy_value(copy, lane)) return copy;
    end
    expected = copy_text(low, lane);
    for (int copy = low + 1; copy <= high; copy++) expected = {expected, " or ", copy_text(copy, lane)};
    error($sformatf("%s: TILE_DROPS%0d reads number %0d count %0d, expected %s", what, lane, value[31:16],
                    value[15:0], expected));
    return -1;
  endfunction

  // One server reads TILE_DROPS0..3 for every check, so its body is elaborated once. A read that rst_n cuts
  // into is not judged. With an expected copy of -1 any copy that may stand is accepted.
  bit    tile_check_busy = 0;
  int    tile_check_requests = 0;
  int    tile_check_served = 0;
  string tile_check_what;
  int    tile_check_expected;

  task automatic check_tile_drops(input string what, input int expected);
    while (tile_check_busy) begin
      @(posedge clk);
    end
    tile_check_busy = 1;
    tile_check_what = what;
    tile_check_expected = expected;
    tile_check_requests++;
    wait (tile_check_served == tile_check_requests);
    tile_check_busy = 0;
  endtask

  initial begin : tile_check_server
    logic [31:0] value;
    int low;
    int falls;
    int copy;
    forever begin
      wait (tile_check_served != tile_check_requests);
      for (int lane = 0; lane < LANES; lane++) begin
        low = copies_done;
        falls = main_reset_falls;
        reg_read(REG_TILE_DROPS + 12'(4 * lane), value);
        if (main_reset_falls == falls && rst_n) begin
          // The next tile's drain can start before the read, when the bench's stalls leave it time, and the
          // copy is then that tile's, judged against the model like the expected one
          copy = tile_drops_match(lane, value, low, copies_possible, tile_check_what);
          if (copy >= 0 && tile_check_expected >= 0 && copy < tile_check_expected) begin
            error($sformatf("%s: TILE_DROPS%0d reads number %0d count %0d, expected %s", tile_check_what, lane,
                            value[31:16], value[15:0], copy_text(tile_check_expected, lane)));
          end
        end
      end
      tile_check_served++;
    end
  end

  // The TILE_DROPS reads of the last back-to-back sequence, whose copies op_copy gives. A read whose data
  // phase starts after a tile's first quad was offered must have that tile's copy, and copies never step
  // back.
  int op_copy [16];

  function automatic void judge_sequence(int low, int high, string what);
    int lane;
    int copy;
    int latest;
    latest = low;
    for (int index = 0; index < u_ahb.op_count; index++) begin
      op_copy[index] = -1;
      if (u_ahb.op_write[index] || u_ahb.op_addr[index][11:4] != REG_TILE_DROPS[11:4]) continue;
      lane = int'(u_ahb.op_addr[index][3:2]);
      while (low < copies_done && copy_offered_time[(low + 1) % COPIES_MAX] <= u_ahb.op_start_time[index]) begin
        low++;
      end
      if (u_ahb.op_status[index] != OKAY) begin
        error($sformatf("%s: read %0d of TILE_DROPS%0d got status %0d", what, index, lane, u_ahb.op_status[index]));
        continue;
      end
      copy = tile_drops_match(lane, u_ahb.op_rdata[index], low, high, $sformatf("%s, read %0d", what, index));
      if (copy >= 0 && copy < latest) begin
        error($sformatf("%s: read %0d of TILE_DROPS%0d went back from number %0d to %0d", what, index, lane,
                        latest, copy));
      end
      if (copy > latest) latest = copy;
      op_copy[index] = copy;
    end
  endfunction

  // Every copy checked once its tile's first quad is offered
  initial begin : tile_drops_watch
    int target;
    forever begin
      @(posedge clk);
      if (!tile_watch || copies_checked > copies_done) begin
        copies_checked = copies_done;
      end else if (copies_checked < copies_done) begin
        target = copies_done;
        check_tile_drops($sformatf("drain %0d", target), -1);
        copies_checked = target;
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

  // Reset pulses, counted in edges of their own clock
  function automatic void reset_pulse_ended(int index, int minimum);
    reset_pulses[index]++;
    if (reset_edges[index] < reset_edges_min[index]) reset_edges_min[index] = reset_edges[index];
    if (reset_edges[index] > reset_edges_max[index]) reset_edges_max[index] = reset_edges[index];
    if (reset_edges[index] < minimum) begin
      error($sformatf("%s held for %0d edges, under the minimum of %0d", reset_names[index], reset_edges[index],
                      minimum));
    end
    reset_edges[index] = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_edges[0]++;
  end

  always @(posedge hclk) begin
    if (!hresetn) reset_edges[1]++;
  end

  always @(posedge rst_n) reset_pulse_ended(0, MAIN_RESET_CYCLES);
  always @(posedge hresetn) reset_pulse_ended(1, BUS_RESET_CYCLES);

  // INIT length: rising clk edges from the release of rst_n to the edge that raises surf_ready. The bench
  // samples before the edge acts, so it sees surf_ready high one edge later.
  always @(posedge clk) begin : init_monitor
    if (!rst_n) begin
      init_counting = 1;
      init_extended = 0;
      init_edges = 0;
    end else if (init_counting) begin
      if (surf_ready === 1'b1) begin
        init_counting = 0;
        if (init_extended) begin
          init_extended = 0;
          $display("INIT after a release of rst_n ran for %0d edges, with a BIST start taken", init_edges);
        end else begin
          init_checks++;
          if (init_edges != init_edges_expected) begin
            error($sformatf("surf_ready rose %0d clk edges after the release of rst_n, expected %0d", init_edges,
                            init_edges_expected));
          end
        end
      end else begin
        init_edges++;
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
        if (bist_start_seen) begin
          $display("bist: run %0d took %0d cycles from the fall of bist_done", bist_runs_done, length);
        end else begin
          $display("bist: run %0d took %0d cycles from the request", bist_runs_done, length);
        end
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
    drop_tiles_started = 0;
    drop_tiles_sure = 0;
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
    while (pix_seen < pix_total || drops_checked < drops_total || (tile_watch && copies_checked < copies_done)) begin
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

  // STATUS read from the first hclk cycle after the release of rst_n, and through the register server if the
  // bridge is still recovering. DROPPED must read 0 in the first read that is performed.
  task automatic status_after_release(input string what);
    logic [31:0] status;
    int response;
    u_ahb.transfer(1'b0, REG_STATUS, '0, 3'd2, status, response);
    if (response != OKAY) begin
      read_status(status);
    end
    if (status[STATUS_DROPPED] !== 1'b0) begin
      error($sformatf("%s: STATUS 0x%08x in the first read performed after the release, DROPPED not cleared", what,
                      status));
    end
  endtask

  // Stops and restarts the streams across a reset of the clk domain
  task automatic reset_in_traffic(input int kind, input string what);
    logic [31:0] status;
    @(posedge clk);
    #(clk_period_ns * real'(100 + random_below(4, 800)) / 1000.0);
    $display("%0.1f ns: %s at surface beat %0d, fragment beat %0d, pixel beat %0d", $realtime, what, surf_sent,
             frag_sent, pix_seen);
    fork
      begin
        pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
        if (kind != RESET_BUS) status_after_release(what);
      end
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
    poll_during(16);
    start_traffic();
    wait_traffic_done(40000, "workload");
    poll_summary("workload");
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
    poll_during(16);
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
    poll_summary("stalls");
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
    tile_watch = 1;
    start_traffic();
    wait (frag_sent >= frag_tile_start[0] + 200);
    bist_register_start();
    expect_pending_blocks_tiles(0);
    read_status(status);
    if (status[2:0] !== 3'(PHASE_FRAGMENT) || status[STATUS_IDLE] !== 1'b0 || status[STATUS_BIST_PENDING] !== 1'b1) begin
      error($sformatf("bist in FRAGMENT: STATUS 0x%08x", status));
    end

    // The run and its INIT come between tiles 0 and 1, and leave tile 0's copy
    wait (bist_window);
    read_status(status);
    if (status[2:0] !== 3'(PHASE_BIST) || status[STATUS_DROPPED] !== 1'b1) begin
      error($sformatf("BIST between tiles: STATUS 0x%08x, DROPPED expected 1", status));
    end
    check_tile_drops("TILE_DROPS during BIST between tiles", 1);
    wait_next_bist_done(4 * MBIST_LIMIT, "bist in FRAGMENT");
    read_status(status);
    if (status[2:0] !== 3'(PHASE_INIT) || status[STATUS_DROPPED] !== 1'b1) begin
      error($sformatf("INIT after BIST between tiles: STATUS 0x%08x, DROPPED expected 1", status));
    end
    check_tile_drops("TILE_DROPS during INIT between tiles", 1);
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
    init_extended = 1;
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
    run_model(MODEL_COUNT, "palette switch");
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
    run_model(MODEL_COMPARE, "DROP_CLEAR against drops");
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
    expect_drops_and_flag(count, "DROP_CLEAR against drops");

    // The tile's own count has every drop, those before the clear and the one in its cycle among them
    check_tile_drops("TILE_DROPS after DROP_CLEAR against drops", copies_done);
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
    unmapped = '{12'h00c, 12'h030, 12'h03c, 12'h0fc, 12'h180, 12'h1fc, 12'h400, 12'h800, 12'hffc};

    load_case("merge");
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "ahb");

    // State after reset
    read_status(status);
    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[12:8] !== 5'b0) begin
      error($sformatf("STATUS 0x%08x after reset", status));
    end
    expect_register(REG_BIST_RESULT, '0, "BIST_RESULT after reset");
    expect_register(REG_CTRL, '0, "CTRL");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after reset");
    end
    check_tile_drops("TILE_DROPS after reset", 0);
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
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(REG_TILE_DROPS + 12'(4 * lane), 32'hffff_ffff);
    end
    read_status(status);
    if (status[12:8] !== 5'b0) begin
      error($sformatf("STATUS 0x%08x after writes to read-only words", status));
    end
    check_tile_drops("TILE_DROPS after writes", 0);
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
    tile_watch = 1;
    start_traffic();
    wait_traffic_done(20000, "ahb traffic");
    read_status(status);
    if (status[2:0] !== 3'(PHASE_SURFACE) || status[STATUS_IDLE] !== 1'b1 || status[STATUS_DROPPED] !== 1'b1) begin
      error($sformatf("STATUS 0x%08x after the traffic", status));
    end
    reg_write(REG_CTRL, 32'h2);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after DROP_CLEAR");
    end
    expect_dropped(0, "DROP_CLEAR");
    expect_no_bist("DROP_CLEAR");
    check_tile_drops("TILE_DROPS after DROP_CLEAR", 1);

    // Writes ignored, and ahb_addr[1:0] with them
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(REG_TILE_DROPS + 12'(4 * lane), 32'h0000_0000);
    end
    check_tile_drops("TILE_DROPS after writes", 1);
    u_ahb.transfer(1'b0, REG_TILE_DROPS + 12'd11, '0, 3'd2, data, response);
    if (response != OKAY || data !== copy_value(1, 2)) begin
      error($sformatf("read of TILE_DROPS2 with address bits 1:0 set gave 0x%08x, status %0d", data, response));
    end

    // Drop counts again, then both CTRL bits at once
    replay("merge", 20000);
    reg_write(REG_CTRL, 32'h3);
    bist_request_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_DROPS + 12'(4 * lane), '0, "DROPS after CTRL 3");
    end
    read_status(status);
    if (status[STATUS_BIST_RUNNING] !== 1'b1 || status[2:0] !== 3'(PHASE_BIST) || status[STATUS_BIST_DONE] !== 1'b0
        || status[STATUS_DROPPED] !== 1'b0) begin
      error($sformatf("STATUS 0x%08x while BIST runs", status));
    end
    wait_bist_done(MBIST_LIMIT + 100, "ahb bist");
    check_bist_result('0, "ahb bist");
    wait_phase(PHASE_SURFACE, 2 * INIT_CYCLES, "after BIST");
    check_tile_drops("TILE_DROPS after CTRL 3 and BIST", 2);

    test_palette_switch();
    test_clear_against_drops();
    lane_drops_flag();
    clear_against_last_drop();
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
    if (kind == RESET_MAIN) begin
      fork
        pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
        begin
          logic [31:0] data;
          int response;
          wait (!rst_n);
          repeat (2) @(posedge hclk);
          u_ahb.transfer(1'b0, REG_STATUS, '0, 3'd2, data, response);
          if (u_ahb.last_reset_age != 0) begin
            error($sformatf("read meant for rst_n started %0d hclk edges after it", u_ahb.last_reset_age));
          end
          if (response != ERROR) begin
            error($sformatf("read during rst_n got status %0d", response));
          end
        end
      join
    end else begin
      // The hclk monitor checks readyout and resp meanwhile
      pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
    end
  endtask

  // In test mode rst_n reaches the flops directly, so it acts with both clocks stopped. The clock muxes
  // switch only while clk and hclk are low, to give the design no edge of its own.
  task automatic switch_test_mode(input logic value);
    do begin
      @(negedge clk);
      #0.5;
    end while (hclk);
    test_mode = value;
  endtask

  task automatic test_mode_reset();
    u_ahb.acquire();
    if (surf_ready !== 1'b1) begin
      error("surf_ready low before the reset in test mode");
    end
    switch_test_mode(1'b1);
    #0.2;
    rst_n = 1'b0;
    for (int index = 0; index < 2 * CLASSES; index++) palette_model[index] = '0;
    #0.2;
    if (surf_ready !== 1'b0 || frag_ready !== 1'b0 || pix_valid !== 1'b0) begin
      error($sformatf("rst_n in test mode with the clocks stopped left surf_ready %b frag_ready %b pix_valid %b",
                      surf_ready, frag_ready, pix_valid));
    end
    switch_test_mode(1'b0);
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    leave_clock_edges();
    rst_n = 1'b1;
    u_ahb.release_bus();
    wait_phase(PHASE_SURFACE, 2 * INIT_CYCLES, "after the reset in test mode");
  endtask

  task automatic test_reset(input int kind);
    string what;
    what = (kind == RESET_MAIN) ? "rst_n" : (kind == RESET_BUS) ? "hresetn" : "both resets";
    load_case("tileend");
    power_on_reset(kind == RESET_BOTH);
    check_tile_drops({"TILE_DROPS after the first ", what}, 0);
    tile_watch = 1;

    // In mid traffic: FRAGMENT of tile 0, then tile 0's drain with tile 1's surface loading. After rst_n the
    // tile that was open is not reported, and the first drain is number 1 again.
    start_traffic();
    wait (frag_sent >= frag_tile_start[0] + 150);
    reset_in_traffic(kind, $sformatf("%s in FRAGMENT", what));
    wait (frag_sent >= frag_tile_start[0] + 100);
    check_tile_drops({"TILE_DROPS before the first drain after ", what}, 0);
    wait (pix_seen >= 120 && surf_sent > QUADS + 10);
    expect_dropped(1, {"before ", what, " in DRAIN"});
    reset_in_traffic(kind, $sformatf("%s in DRAIN", what));
    if (kind == RESET_BUS) expect_dropped(1, {"after ", what, " in DRAIN"});
    check_tile_drops({"TILE_DROPS after ", what, " in DRAIN"}, (kind == RESET_BUS) ? 1 : 0);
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

    // DROPS and TILE_DROPS cleared by rst_n
    if (kind != RESET_BUS) begin
      expect_dropped(1, {"before ", what, " at idle"});
      pulse_reset(kind, MAIN_RESET_CYCLES, BUS_RESET_CYCLES);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_register(REG_DROPS + 12'(4 * lane), '0, {"DROPS after ", what});
      end
      expect_dropped(0, {"after ", what, " at idle"});
      check_tile_drops({"TILE_DROPS after ", what}, 0);
    end

    // Accesses during the reset, then the sweep over one access
    tile_watch = 0;
    access_during_reset(kind);
    reset_sweep(kind);
    check_tile_drops({"TILE_DROPS after the reset sweep of ", what}, (kind == RESET_BUS) ? tiles_total : 0);
    expect_dropped(kind == RESET_BUS, {"after the reset sweep of ", what});
    tile_watch = 1;

    // Traffic again after the last reset
    if (kind != RESET_BUS) begin
      clear_streams();
      start_traffic();
    end else begin
      reg_write(REG_CTRL, 32'h2);
      expect_dropped(0, "DROP_CLEAR before hresetn");
      pulse_reset(RESET_BUS, 0, BUS_RESET_CYCLES);
      expect_dropped(0, "hresetn after DROP_CLEAR");
      replay("tileend", 30000);
    end
    wait_traffic_done(30000, {what, " final traffic"});
    if (kind == RESET_MAIN) begin
      test_mode_reset();
      check_tile_drops("TILE_DROPS after rst_n in test mode", 0);
    end
  endtask

  // Own tiles on a zero surface. Each lane's fill puts two strong lights on a few pixels, and weak lights on
  // those pixels are then dropped one by one.
  localparam int OWN_PIXELS = 8;
  localparam int SWEEP_TILES = 64;
  localparam int SWEEP_SPAN = 12;
  localparam int READ_LEAD = 22;
  localparam int CLEAR_LEAD = 10;
  localparam int PAIRS = 16;
  localparam int SATURATE_BEATS = 65540;
  localparam int NEXT_TAIL = 48;

  // Lights of the case being built, two to a beat, as {kept, code}. They become fragments in one place,
  // which keeps the builders small.
  logic [9:0] own_staged [2 * FRAG_MAX];
  int         own_count = 0;

  function automatic void own_case_start();
    tiles_total = 0;
    surf_total = 0;
    frag_total = 0;
    pix_total = 0;
    drops_total = 0;
    frag_tile_start[0] = 0;
    own_count = 0;
    palette_total = 3;
    palette_class[0] = 4'd1;
    palette_rg[0] = 32'h4000_8000;
    palette_b[0] = 32'h0000_2000;
    palette_class[1] = 4'd2;
    palette_rg[1] = 32'h3000_1000;
    palette_b[1] = 32'h0000_ffff;
    palette_class[2] = 4'd3;
    palette_rg[2] = 32'hffff_ffff;
    palette_b[2] = 32'h0000_ffff;
  endfunction

  // Light codes {light, lane, pixel index}: lights 0 and 1 are the strong ones, 2 the weak one
  function automatic logic [8:0] own_code(int lane, int index, int light);
    return {2'(light), 2'(lane), 5'(index % CLEAR_PIXELS)};
  endfunction

  function automatic logic [63:0] own_light(logic [9:0] entry);
    if (!entry[9]) return '0;
    if (entry[8:7] != 2) begin
      return {2'b0, clear_pixel(int'(entry[6:5]), int'(entry[4:0])), 8'hff, 24'd0, 4'(entry[8:7] + 1),
              CLEAR_STRONG[entry[7]]};
    end
    return {2'b0, clear_pixel(int'(entry[6:5]), int'(entry[4:0])), 8'h01, 24'd0, 4'd3, 16'h0010};
  endfunction

  function automatic void own_stage(logic [9:0] entry);
    own_staged[own_count] = entry;
    own_count++;
  endfunction

  function automatic void own_push(logic [8:0] code);
    own_stage({1'b1, code});
  endfunction

  // Starts a beat of its own, with either light absent
  function automatic void own_beat(logic [8:0] first, bit first_kept, logic [8:0] second, bit second_kept);
    if (own_count % 2 == 1) own_stage('0);
    own_stage({first_kept, first});
    own_stage({second_kept, second});
  endfunction

  // Every tile gets whole beats, at least one. With drops_check the bench reads DROPS after its last quad.
  function automatic void own_close_tile(bit drops_check);
    if (own_count == 2 * frag_tile_start[tiles_total]) own_stage('0);
    if (own_count % 2 == 1) own_stage('0);
    tiles_total++;
    pix_total += QUADS;
    frag_tile_start[tiles_total] = own_count / 2;
    if (drops_check) begin
      drops_position[drops_total] = pix_total;
      drops_total++;
    end
  endfunction

  // The staged lights become beats, each tile's fragments waiting for the DROPS checks before it, on zero
  // surfaces
  function automatic void own_pack();
    int tile;
    int barrier;
    tile = 0;
    barrier = 0;
    frag_total = own_count / 2;
    surf_total = QUADS * tiles_total;
    for (int beat = 0; beat < surf_total; beat++) surf_beats[beat] = '0;
    for (int beat = 0; beat < frag_total; beat++) begin
      while (beat >= frag_tile_start[tile + 1]) tile++;
      while (barrier < drops_total && drops_position[barrier] <= tile * QUADS) barrier++;
      frag_beats[beat] = {beat + 1 == frag_tile_start[tile + 1], own_staged[2 * beat + 1][9], own_staged[2 * beat][9],
                          own_light(own_staged[2 * beat + 1]), own_light(own_staged[2 * beat])};
      frag_barrier[beat] = barrier;
    end
  endfunction

  int own_pixels;
  int own_left;
  int own_remaining [LANES];

  function automatic void own_fill(int pixels);
    own_pixels = pixels;
    for (int entry = 0; entry < 2 * LANES * own_pixels; entry++) begin
      own_push(own_code(entry % LANES, (entry / LANES) % own_pixels, entry / (LANES * own_pixels)));
    end
  endfunction

  // The lanes take turns, so the last beat holds weak lights of the lanes with the most drops, unless an
  // empty beat ends the tile
  function automatic void own_tile(int count0, int count1, int count2, int count3, int pixels = OWN_PIXELS,
                                   bit empty_end = 0);
    own_remaining = '{count0, count1, count2, count3};
    own_left = count0 + count1 + count2 + count3;
    own_fill(pixels);
    for (int step = 0; own_left > 0; step++) begin
      if (own_remaining[step % LANES] > 0) begin
        own_push(own_code(step % LANES, (step / LANES) % own_pixels, 2));
        own_remaining[step % LANES]--;
        own_left--;
      end
    end
    if (empty_end) begin
      own_beat('0, 1'b0, '0, 1'b0);
    end
    own_close_tile(0);
  endfunction

  // Own cases, built by the reference's server so that each is elaborated once
  localparam int OWN_SWEEP = 0;
  localparam int OWN_SWEEP_EMPTY_END = 1;
  localparam int OWN_LAST_FRAGMENT = 2;
  localparam int OWN_SHORT_AFTER_LONG = 3;
  localparam int OWN_SATURATE = 4;
  localparam int OWN_LANES = 5;
  localparam int OWN_CLEAR_RACE = 6;
  localparam int OWN_NEXT_TILE = 7;

  // Short tiles whose counts differ from one tile to the next in every lane
  function automatic void own_sweep(int count, bit empty_end);
    for (int tile = 0; tile < count; tile++) begin
      own_tile(1 + (5 * tile) % 9, 1 + (5 * tile + 3) % 9, 1 + (5 * tile + 6) % 9, 1 + (5 * tile + 2) % 9, 2,
               empty_end);
    end
  endfunction

  // A tile's last fragments dropped late: behind a full lane queue, behind the same pixel, and alone in the
  // last beat in either half
  function automatic void own_last_fragment();
    own_fill(OWN_PIXELS);
    for (int index = 0; index < 48; index++) begin
      own_push(own_code(3, (index / 2) % OWN_PIXELS, 2));
    end
    own_close_tile(0);

    own_fill(OWN_PIXELS);
    for (int index = 0; index < 6; index++) begin
      own_beat(own_code(2, 1, 2), 1'b1, own_code(1, 1, 2), 1'b1);
    end
    own_close_tile(0);

    own_fill(OWN_PIXELS);
    own_beat(own_code(0, 3, 2), 1'b1, own_code(2, 3, 0), 1'b0);
    own_close_tile(0);

    own_fill(OWN_PIXELS);
    own_beat(own_code(1, 4, 0), 1'b0, own_code(3, 4, 2), 1'b1);
    own_close_tile(0);
  endfunction

  // Long tiles with over a hundred drops in every lane, each followed by a short tile of one to three beats
  function automatic void own_short_after_long(int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      own_tile(100 + (13 * pair) % 50, 100 + (13 * pair + 29) % 50, 100 + (13 * pair + 7) % 50,
               100 + (13 * pair + 41) % 50);
      case (pair % 3)
        0: own_beat('0, 1'b0, '0, 1'b0);
        1: begin
          own_beat(own_code(1, 0, 0), 1'b1, own_code(2, 0, 0), 1'b1);
          own_beat(own_code(1, 0, 1), 1'b1, own_code(1, 0, 2), 1'b1);
        end
        default: begin
          own_beat(own_code(0, 0, 0), 1'b1, own_code(3, 0, 0), 1'b1);
          own_beat(own_code(0, 0, 1), 1'b1, own_code(3, 0, 1), 1'b1);
          own_beat(own_code(0, 0, 2), 1'b1, own_code(3, 0, 2), 1'b1);
        end
      endcase
      own_close_tile(0);
    end
  endfunction

  // Lane 0 drops 0xFFFF + 5 fragments, lane 1 exactly 0xFFFF, lane 2 none and lane 3 five, then a small tile.
  // DROPS are read after each.
  function automatic void own_saturate();
    own_fill(CLEAR_PIXELS);
    for (int beat = 0; beat < SATURATE_BEATS; beat++) begin
      own_push(own_code(0, beat, 2));
      own_push(own_code((beat < int'(TILE_COUNT_MAX)) ? 1 : 3, beat, 2));
    end
    own_close_tile(1);
    own_tile(2, 1, 0, 3);
    drops_position[drops_total] = pix_total;
    drops_total++;
  endfunction

  // One drop a tile, in lane 0 to 3 in turn, and with OWN_CLEAR_RACE alone in the tile's last beat
  function automatic void own_one_drop(int count, bit last_beat);
    for (int tile = 0; tile < count; tile++) begin
      if (last_beat) begin
        own_fill(1);
        own_beat(own_code(tile % LANES, 0, 2), 1'b1, '0, 1'b0);
        own_close_tile(0);
      end else begin
        own_tile(tile % LANES == 0, tile % LANES == 1, tile % LANES == 2, tile % LANES == 3, 1);
      end
    end
  endfunction

  // A tile without drops, then one that drops in every lane early and goes on with lights that take free
  // slots or merge
  function automatic void own_next_tile(int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      own_tile(0, 0, 0, 0, 1);
      own_fill(1);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int count = 0; count <= (pair + lane) % 3; count++) own_push(own_code(lane, 0, 2));
      end
      for (int index = 0; index < 2 * NEXT_TAIL; index++) begin
        own_push(own_code(index % LANES, 1 + (index / LANES) % (OWN_PIXELS - 1), 0));
      end
      own_close_tile(0);
    end
  endfunction

  function automatic void own_build(int kind, int count);
    own_case_start();
    case (kind)
      OWN_SWEEP:            own_sweep(count, 0);
      OWN_SWEEP_EMPTY_END:  own_sweep(count, 1);
      OWN_LAST_FRAGMENT:    own_last_fragment();
      OWN_SHORT_AFTER_LONG: own_short_after_long(count);
      OWN_LANES:            own_one_drop(count, 0);
      OWN_CLEAR_RACE:       own_one_drop(count, 1);
      OWN_NEXT_TILE:        own_next_tile(count);
      default:              own_saturate();
    endcase
  endfunction

  task automatic build_own(input int kind, input int count, input string what);
    own_kind = kind;
    own_count_wanted = count;
    run_model(MODEL_FILL, what);
  endtask

  task automatic replay_after_clear(input string name, input int limit);
    reg_write(REG_CTRL, 32'h2);
    check_tile_drops({"DROP_CLEAR before ", name}, copies_done);
    replay(name, limit);
  endtask

  // A read that mixed two copies shows in a lane only where their counts differ
  function automatic void counts_differ(string what);
    for (int tile = 1; tile < tiles_total; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tile_drops_expected[tile][lane] == tile_drops_expected[tile - 1][lane]) begin
          error($sformatf("%s: tiles %0d and %0d both drop %0d in lane %0d", what, tile - 1, tile,
                          tile_drops_expected[tile][lane], lane));
        end
      end
    end
  endfunction

  // Each tile's last beat is held back and let go while TILE_DROPS0..3 are read twice back to back, one
  // cycle later into the reads than for the tile before and over a span of twelve cycles, so that the copy
  // falls on the third read or near it. These tiles end on a beat of weak lights.
  task automatic sweep_reads();
    int low;
    int high;
    int straddles;
    clear_streams();
    build_own(OWN_SWEEP, SWEEP_TILES, "read sweep");
    counts_differ("read sweep");
    frag_pause_at = frag_tile_start[1] - 1;
    start_traffic();

    straddles = 0;
    for (int tile = 0; tile < tiles_total; tile++) begin
      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
      repeat (20) @(posedge clk);
      u_ahb.acquire();
      @(posedge hclk);
      u_ahb.op_count = 8;
      for (int index = 0; index < 8; index++) begin
        u_ahb.op_write[index] = 1'b0;
        u_ahb.op_addr[index] = REG_TILE_DROPS + 12'(4 * (index % LANES));
        u_ahb.op_size[index] = 3'd2;
        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
      end
      low = copies_done;
      fork
        u_ahb.execute();
        begin
          #(clk_period_ns * real'(READ_LEAD + tile % SWEEP_SPAN));
          @(negedge clk);
          frag_pause_at = (tile + 1 < SWEEP_TILES) ? frag_tile_start[tile + 2] - 1 : -1;
        end
      join
      high = copies_possible;
      judge_sequence(low, high, $sformatf("read sweep tile %0d", tile));
      if (op_copy[0] == low && op_copy[7] == low + 1) straddles++;
      u_ahb.release_bus();
    end
    wait_traffic_done(20000, "read sweep");
    $display("read sweep: %0d tiles, the copy fell among the reads in %0d", SWEEP_TILES, straddles);
    if (straddles == 0) begin
      error("read sweep: the copy never fell among the reads");
    end
  endtask

  // One DROP_CLEAR a tile, between two TILE_DROPS reads and before DROPS0..3, with the copy moved across the
  // clear as in the read sweep. These tiles end on an empty beat, and their drops are all made before the
  // sequence starts, so DROPS must read 0 after the clear wherever the copy falls.
  task automatic sweep_clears();
    localparam int OPS = 9;
    int low;
    int high;
    int around;
    clear_streams();
    build_own(OWN_SWEEP_EMPTY_END, SWEEP_TILES, "DROP_CLEAR sweep");
    counts_differ("DROP_CLEAR sweep");
    frag_pause_at = frag_tile_start[1] - 1;
    start_traffic();

    around = 0;
    for (int tile = 0; tile < tiles_total; tile++) begin
      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
      repeat (20) @(posedge clk);
      u_ahb.acquire();
      @(posedge hclk);
      u_ahb.op_count = OPS;
      for (int index = 0; index < OPS; index++) begin
        u_ahb.op_write[index] = (index == 1);
        u_ahb.op_addr[index] = (index == 1) ? REG_CTRL :
                               (index >= 3 && index < 7) ? REG_DROPS + 12'(4 * (index - 3)) :
                               REG_TILE_DROPS + 12'(4 * (index == 0 ? 0 : index == 2 ? 1 : index - 5));
        u_ahb.op_wdata[index] = 32'h2;
        u_ahb.op_size[index] = 3'd2;
        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
      end
      low = copies_done;
      fork
        u_ahb.execute();
        begin
          #(clk_period_ns * real'(CLEAR_LEAD + tile % SWEEP_SPAN));
          @(negedge clk);
          frag_pause_at = (tile + 1 < SWEEP_TILES) ? frag_tile_start[tile + 2] - 1 : -1;
        end
      join
      high = copies_possible;
      judge_sequence(low, high, $sformatf("DROP_CLEAR sweep tile %0d", tile));
      if (op_copy[0] == low && op_copy[2] == low + 1) around++;
      if (u_ahb.op_status[1] != OKAY) begin
        error($sformatf("DROP_CLEAR sweep tile %0d: DROP_CLEAR got status %0d", tile, u_ahb.op_status[1]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_ahb.op_status[3 + lane] != OKAY || u_ahb.op_rdata[3 + lane] !== '0) begin
          error($sformatf("DROP_CLEAR sweep tile %0d: DROPS%0d reads %0d with status %0d after the clear", tile, lane,
                          u_ahb.op_rdata[3 + lane], u_ahb.op_status[3 + lane]));
        end
      end
      u_ahb.release_bus();
    end
    wait_traffic_done(20000, "DROP_CLEAR sweep");
    $display("DROP_CLEAR sweep: %0d tiles, the copy fell between the reads around the clear in %0d", SWEEP_TILES,
             around);
    if (around == 0) begin
      error("DROP_CLEAR sweep: the copy never fell between the reads around the clear");
    end
  endtask

  // Tiles whose last fragments are dropped late, each copy checked by the watch
  task automatic last_fragment_drops();
    clear_streams();
    build_own(OWN_LAST_FRAGMENT, 4, "last fragment");
    start_traffic();
    wait_traffic_done(20000, "last fragment");
    for (int tile = 0; tile < tiles_total; tile++) begin
      $display("last fragment tile %0d: drops %0d %0d %0d %0d", tile, tile_drops_expected[tile][0],
               tile_drops_expected[tile][1], tile_drops_expected[tile][2], tile_drops_expected[tile][3]);
    end
  endtask

  // Short tiles right after long ones, read as software does: TILE_DROPS0..3 and TILE_DROPS0 again, from a
  // little later after each long tile's pix_last, so that the short tile's copy falls before or among them
  task automatic short_after_long();
    int low;
    int same;
    int straddles;
    int already;
    int base;
    clear_streams();
    base = copies_done;
    build_own(OWN_SHORT_AFTER_LONG, PAIRS, "short after long");
    start_traffic();

    straddles = 0;
    already = 0;
    for (int pair = 0; pair < tiles_total / 2; pair++) begin
      wait (pix_seen >= (2 * pair + 1) * QUADS);
      #(clk_period_ns * real'(2 * pair) + 1.0);
      for (int attempt = 0; attempt < 3; attempt++) begin
        u_ahb.acquire();
        u_ahb.op_count = 5;
        for (int index = 0; index < 5; index++) begin
          u_ahb.op_write[index] = 1'b0;
          u_ahb.op_addr[index] = REG_TILE_DROPS + 12'(4 * (index % LANES));
          u_ahb.op_size[index] = 3'd2;
          u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
        end
        low = copies_done;
        u_ahb.execute();
        judge_sequence(low, copies_possible, $sformatf("short tile after long tile %0d", 2 * pair));
        same = 1;
        for (int index = 1; index < 5; index++) begin
          if (u_ahb.op_rdata[index][31:16] !== u_ahb.op_rdata[0][31:16]) same = 0;
        end
        u_ahb.release_bus();
        if (attempt == 0) begin
          if (op_copy[0] == base + 2 * pair + 1 && op_copy[4] == base + 2 * pair + 2) straddles++;
          if (op_copy[0] == base + 2 * pair + 2) already++;
        end
        if (same) break;
        if (attempt == 2) begin
          error($sformatf("short tile after long tile %0d: three rounds of reads never agreed", 2 * pair));
        end
      end
    end
    wait_traffic_done(40000, "short after long");
    $display("short after long: %0d pairs, the copy fell among the first reads in %0d, before them in %0d", PAIRS,
             straddles, already);
    if (straddles == 0 || already == 0) begin
      error("short after long: the sweep did not put the copy both before and among the reads");
    end
  endtask

  // Each lane drops one fragment of its own tile after a DROP_CLEAR. The flag and the counts are read while the
  // tile runs and exactly once it has drained.
  task automatic lane_drops_flag();
    logic [31:0] counts [LANES];
    clear_streams();
    build_own(OWN_LANES, LANES, "drop flag by lane");
    frag_pause_at = 0;
    start_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      wait (frag_sent == frag_tile_start[lane] && pix_seen >= lane * QUADS);
      reg_write(REG_CTRL, 32'h2);
      counts = '{default: 0};
      expect_drops_and_flag(counts, $sformatf("DROP_CLEAR before lane %0d drops", lane));
      @(negedge clk);
      frag_pause_at = (lane + 1 < LANES) ? frag_tile_start[lane + 1] : -1;
      while (pix_seen < (lane + 1) * QUADS) begin
        read_drops_and_flag($sformatf("lane %0d dropping", lane));
      end
      counts[lane] = 1;
      expect_drops_and_flag(counts, $sformatf("lane %0d dropped", lane));
    end
    wait_traffic_done(20000, "drop flag by lane");
  endtask

  // Each tile's one drop is held back in its last beat and let go one cycle later into a DROP_CLEAR than for
  // the tile before, so that the drop falls in the cycle of the clear or near it. Once the tile has drained
  // its count is 1 or 0, and the flag must agree.
  localparam int RACE_TILES = 12;
  localparam int RACE_LEAD = 8;
  localparam int RACE_SPAN = 6;

  task automatic clear_against_last_drop();
    int lane;
    int counted;
    int cleared;
    clear_streams();
    build_own(OWN_CLEAR_RACE, RACE_TILES, "DROP_CLEAR against a last drop");
    frag_pause_at = frag_tile_start[1] - 1;
    start_traffic();

    counted = 0;
    cleared = 0;
    for (int tile = 0; tile < tiles_total; tile++) begin
      lane = tile % LANES;
      wait (frag_sent == frag_tile_start[tile + 1] - 1 && !frag_valid);
      repeat (20) @(posedge clk);
      u_ahb.acquire();
      @(posedge hclk);
      u_ahb.op_count = 1;
      u_ahb.op_write[0] = 1'b1;
      u_ahb.op_addr[0] = REG_CTRL;
      u_ahb.op_wdata[0] = 32'h2;
      u_ahb.op_size[0] = 3'd2;
      u_ahb.op_trans[0] = 2'b10;
      fork
        begin
          #(clk_period_ns * real'(RACE_LEAD));
          u_ahb.execute();
        end
        begin
          #(clk_period_ns * real'(tile % RACE_SPAN));
          @(negedge clk);
          frag_pause_at = (tile + 1 < tiles_total) ? frag_tile_start[tile + 2] - 1 : -1;
        end
      join
      u_ahb.release_bus();

      // The drop model bounds the counts, and the flag must follow them
      wait (pix_seen >= (tile + 1) * QUADS);
      read_drops_and_flag($sformatf("DROP_CLEAR against a last drop, tile %0d", tile));
      if (seen_dropped[0] !== (seen_drops[lane] != 0) || seen_dropped[1] !== (seen_drops[lane] != 0)) begin
        error($sformatf("DROP_CLEAR against a last drop, tile %0d: DROPPED reads %b and %b with DROPS%0d %0d", tile,
                        seen_dropped[0], seen_dropped[1], lane, seen_drops[lane]));
      end
      if (seen_drops[lane] != 0) counted++;
      else cleared++;
    end
    wait_traffic_done(20000, "DROP_CLEAR against a last drop");
    $display("DROP_CLEAR against a last drop: %0d tiles, the drop counted in %0d and cleared in %0d", RACE_TILES,
             counted, cleared);
    if (counted == 0 || cleared == 0) begin
      error("DROP_CLEAR against a last drop: the drop never fell on both sides of the clear");
    end
  endtask

  // Pairs of a tile without drops and one with drops, after a DROP_CLEAR. STATUS, TILE_DROPS0..3, TILE_DROPS0
  // again, DROPS0..3 and STATUS are read back to back, a little later after each quiet tile's pix_last, so that
  // the next tile's drops fall before or among the reads. The drop model judges every count and flag, and a
  // flag read beside the quiet tile's copy comes from the next tile's drops alone.
  localparam int NEXT_PAIRS = 8;
  localparam int NEXT_STEP = 3;

  task automatic next_tile_drops();
    localparam int OPS = 11;
    int base;
    int low;
    int quiet;
    int from_next;
    int drops_tile;
    logic [31:0] counts [LANES];
    string what;
    clear_streams();
    base = copies_done;
    build_own(OWN_NEXT_TILE, NEXT_PAIRS, "drops of the next tile");
    frag_pause_at = 0;
    start_traffic();

    quiet = 0;
    from_next = 0;
    for (int pair = 0; pair < NEXT_PAIRS; pair++) begin
      drops_tile = 2 * pair + 1;
      what = $sformatf("drops of the next tile, pair %0d", pair);
      wait (frag_sent == frag_tile_start[drops_tile - 1] && pix_seen >= (drops_tile - 1) * QUADS);
      reg_write(REG_CTRL, 32'h2);
      counts = '{default: 0};
      expect_drops_and_flag(counts, {what, " after DROP_CLEAR"});
      @(negedge clk);
      frag_pause_at = (pair + 1 < NEXT_PAIRS) ? frag_tile_start[drops_tile + 1] : -1;

      wait (pix_seen >= drops_tile * QUADS);
      #(clk_period_ns * real'(NEXT_STEP * pair) + 1.0);
      u_ahb.acquire();
      u_ahb.op_count = OPS;
      for (int index = 0; index < OPS; index++) begin
        u_ahb.op_write[index] = 1'b0;
        u_ahb.op_addr[index] = (index == 0 || index == OPS - 1) ? REG_STATUS :
                               (index <= LANES + 1) ? REG_TILE_DROPS + 12'(4 * ((index - 1) % LANES)) :
                               REG_DROPS + 12'(4 * (index - LANES - 2));
        u_ahb.op_size[index] = 3'd2;
        u_ahb.op_trans[index] = (index == 0) ? 2'b10 : 2'b11;
      end
      low = copies_done;
      u_ahb.execute();
      judge_sequence(low, copies_possible, what);
      if (judge_flag_order(0, LANES + 2, OPS - 1, what)) begin
        if (!seen_dropped[0]) quiet++;
        else if (op_copy[1] == base + drops_tile) from_next++;
      end
      u_ahb.release_bus();
    end
    wait_traffic_done(20000, "drops of the next tile");
    $display("drops of the next tile: %0d pairs, DROPPED read 0 in %0d and 1 beside the quiet tile's copy in %0d",
             NEXT_PAIRS, quiet, from_next);
    if (quiet == 0 || from_next == 0) begin
      error("drops of the next tile: the reads did not find the flag both clear and set by the next tile alone");
    end
  endtask

  task automatic test_tile_drops();
    load_case("tileend");
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "tile_drops");
    check_tile_drops("after reset", 0);
    tile_watch = 1;

    // The first tile after the reset reads 0 until its drain starts
    start_traffic();
    wait (frag_sent >= 100);
    check_tile_drops("first tile before its drain", 0);
    wait_traffic_done(30000, "tileend");

    // Case files, zero's tiles without drops
    replay_after_clear("occlude", 20000);
    replay_after_clear("zero", 20000);
    replay_after_clear("merge", 20000);
    surf_gap_percent = 20;
    frag_gap_percent = 20;
    pix_stall_percent = 30;
    replay_after_clear("workload", 60000);
    surf_gap_percent = 0;
    frag_gap_percent = 0;
    pix_stall_percent = 0;

    sweep_reads();
    sweep_clears();
    last_fragment_drops();
    short_after_long();
    next_tile_drops();
    $display("tile_drops: %0d drains, %0d TILE_DROPS reads judged", copies_done, tile_reads);
  endtask

  task automatic test_tile_drops_saturate();
    power_on_reset(0);
    wait_phase(PHASE_SURFACE, 2000, "tile_drops_saturate");
    check_tile_drops("after reset", 0);
    tile_watch = 1;

    clear_streams();
    build_own(OWN_SATURATE, 2, "saturation");
    if (tile_drops_expected[0][0] <= int'(TILE_COUNT_MAX) || tile_drops_expected[0][1] != int'(TILE_COUNT_MAX)) begin
      error($sformatf("saturation: the tile gives lanes 0 and 1 %0d and %0d drops", tile_drops_expected[0][0],
                      tile_drops_expected[0][1]));
    end

    // Fewer polls over the long tile keep the run short
    poll_during(200);
    start_traffic();
    wait (frag_sent >= SATURATE_BEATS / 2);
    check_tile_drops("saturating tile before its drain", 0);
    wait_traffic_done(150000, "saturation");
    poll_summary("saturation");
    $display("saturation: tile drops %0d %0d %0d %0d, then %0d %0d %0d %0d", tile_drops_expected[0][0],
             tile_drops_expected[0][1], tile_drops_expected[0][2], tile_drops_expected[0][3],
             tile_drops_expected[1][0], tile_drops_expected[1][1], tile_drops_expected[1][2],
             tile_drops_expected[1][3]);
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
      "tile_drops": watchdog_cycles = 150000;
      "tile_drops_saturate": watchdog_cycles = 120000;
      default:      watchdog_cycles = 150000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("init_edges=%d", init_edges_expected));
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
      "tile_drops": test_tile_drops();
      "tile_drops_saturate": test_tile_drops_saturate();
      default:      error($sformatf("unknown test %s", name));
    endcase

    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule

// Estoril-LPA top level: lanes, their macros, tile control, registers and BIST
module lpa_top
  import lpa_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Light fragments
  input  logic                   frag_valid,
  output logic                   frag_ready,
  input  logic [2*FRAG_BITS-1:0] frag_data,
  input  logic [1:0]             frag_keep,
  input  logic                   frag_last,

  // Surface fragments, one quad a beat
  input  logic                   surf_valid,
  output logic                   surf_ready,
  input  logic [LANES*SURF_BITS-1:0] surf_data,

  // Resolved quads
  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [LANES*PIX_BITS-1:0] pix_data,
  output logic                   pix_last,

  // AHB-Lite slave on hclk
  input  logic                   ahb_sel,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [2:0]             ahb_burst,
  input  logic [3:0]             ahb_prot,
  input  logic [31:0]            ahb_wdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_resp,

  // Memory BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

  logic                          clk_core;
  logic                          hclk_core;
  logic                          rst_sync_n;
  logic                          rst_core_n;
  logic [LANES-1:0]              rst_lane_n;
  logic                          hrst_core_n;
  logic                          bist_start_sync;

  // Distributor and sequencer
  logic                          accept_enable;
  logic                          last_accepted;
  logic [LANES-1:0]              lane_room;
  logic [2*LANES-1:0]            lane_write;
  logic [LANES*ENTRY_BITS-1:0]   lane_entry0;
  logic [LANES*ENTRY_BITS-1:0]   lane_entry1;
  logic [LANES-1:0]              lane_end;
  logic [LANES-1:0]              lane_tile_done;
  logic [LANES-1:0]              lane_busy;
  logic                          lane_init_start;
  logic                          lane_drain_start;
  logic                          lane_drain_hold;
  logic                          lane_surf_write;
  logic [QUAD_BITS-1:0]          lane_surf_addr;
  logic [LANES*SURF_BITS-1:0]    lane_surf_data;
  logic [LANES-1:0]              lane_pix_valid;
  logic [LANES*PIX_BITS-1:0]     lane_pix_data;
  logic                          sequencer_idle;
  logic [2:0]                    phase;

  // Palette, drops and lane scan
  logic                          pal_write;
  logic [PAL_ADDR_BITS-1:0]      pal_addr;
  logic [CHANNEL_BITS-1:0]       pal_data;
  logic [LANES-1:0]              lane_drop;
  logic [SCAN_CHAINS-1:0]        lane_scan_out [LANES];

  // Lane memory ports
  logic [QUAD_BITS-1:0]          mem_read_addr [LANES];
  logic [MEMS-1:0]               mem_read_enable [LANES];
  logic [QUAD_BITS-1:0]          mem_surf_addr [LANES];
  logic [QUAD_BITS-1:0]          mem_slot_addr [LANES];
  logic [MEMS-1:0]               mem_write_enable [LANES];
  logic [MEMS*SLOT_BITS-1:0]     mem_write_data [LANES];
  logic [MEMS*SLOT_BITS-1:0]     mem_read_data [LANES];

  // BIST
  logic                          bist_request;
  logic                          bist_active;
  logic                          bist_select;
  logic                          bist_clear;
  logic                          port0_enable;
  logic                          port0_write;
  logic [QUAD_BITS-1:0]          port0_addr;
  logic [1:0]                    port0_data;
  logic                          port1_enable;
  logic [QUAD_BITS-1:0]          port1_addr;
  logic                          compare0_enable;
  logic [1:0]                    compare0_expected;
  logic                          compare1_enable;
  logic [1:0]                    compare1_expected;
  logic [LANES*MEMS-1:0]         bist_fail_flags;
  logic [LANES*MEMS-1:0]         bist_result;
  logic                          bist_register_start;
  logic                          bist_running;

  // Register path
  logic                          bridge_up;
  logic                          bridge_idle;
  logic                          bridge_start;
  logic                          bridge_write;
  logic [9:0]                    bridge_addr;
  logic [31:0]                   bridge_wdata;
  logic                          bridge_done;
  logic                          bridge_error;
  logic [31:0]                   bridge_rdata;
  logic                          reg_access;
  logic                          reg_write;
  logic [9:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;

  // Clocks
  lpa_clock_mux u_clk_mux (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  lpa_clock_mux u_hclk_mux (
    .func_clk  (hclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_core)
  );

  // Resets
  lpa_reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // The synchronized reset is retimed once for the control logic and once beside
  // each lane and its stack, so that every copy releases on the same edge
  lpa_reset_stage u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  lpa_reset_stage u_rst_lane0 (
    .clk       (clk_core),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[0])
  );

  lpa_reset_stage u_rst_lane1 (
    .clk       (clk_core),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[1])
  );

  lpa_reset_stage u_rst_lane2 (
    .clk       (clk_core),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[2])
  );

  lpa_reset_stage u_rst_lane3 (
    .clk       (clk_core),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n[3])
  );

  lpa_reset_sync u_hrst_sync (
    .clk       (hclk_core),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_core_n)
  );

  // The pin starts a run on its rising edge, so the synchronizer resets high
  // to avoid a start from a pin that is already high when reset ends.
  lpa_sync #(
    .RESET_VALUE (1'b1)
  ) u_bist_start_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (bist_start),
    .sync_out (bist_start_sync)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Fragment distributor
  lpa_distributor u_distributor (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_keep     (frag_keep),
    .frag_last     (frag_last),
    .accept_enable (accept_enable),
    .last_accepted (last_accepted),
    .lane_room     (lane_room),
    .lane_write    (lane_write),
    .lane_entry0   (lane_entry0),
    .lane_entry1   (lane_entry1),
    .lane_end      (lane_end)
  );

  // Tile sequencer
  lpa_tile_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .surf_valid       (surf_valid),
    .surf_ready       (surf_ready),
    .surf_data        (surf_data),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_last         (pix_last),
    .accept_enable    (accept_enable),
    .last_accepted    (last_accepted),
    .lane_tile_done   (lane_tile_done),
    .lane_busy        (lane_busy),
    .lane_init_start  (lane_init_start),
    .lane_drain_start (lane_drain_start),
    .lane_drain_hold  (lane_drain_hold),
    .lane_surf_write  (lane_surf_write),
    .lane_surf_addr   (lane_surf_addr),
    .lane_surf_data   (lane_surf_data),
    .lane_pix_valid   (lane_pix_valid),
    .lane_pix_data    (lane_pix_data),
    .bist_request     (bist_request),
    .bist_active      (bist_active),
    .idle             (sequencer_idle),
    .phase            (phase)
  );

  // Lane 0
  lpa_lane u_lane0 (
    .clk              (clk_core),
    .rst_n            (rst_lane_n[0]),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (lane_scan_out[0]),
    .frag_write       (lane_write[2*0 +: 2]),
    .frag_entry0      (lane_entry0[0*ENTRY_BITS +: ENTRY_BITS]),
    .frag_entry1      (lane_entry1[0*ENTRY_BITS +: ENTRY_BITS]),
    .frag_end         (lane_end[0]),
    .frag_room        (lane_room[0]),
    .surf_write       (lane_surf_write),
    .surf_addr        (lane_surf_addr),
    .surf_data        (lane_surf_data[0*SURF_BITS +: SURF_BITS]),
    .init_start       (lane_init_start),
    .drain_start      (lane_drain_start),
    .drain_hold       (lane_drain_hold),
    .tile_done        (lane_tile_done[0]),
    .busy             (lane_busy[0]),
    .pal_write        (pal_write),
    .pal_addr         (pal_addr),
    .pal_data         (pal_data),
    .pix_valid        (lane_pix_valid[0]),
    .pix_data         (lane_pix_data[0*PIX_BITS +: PIX_BITS]),
    .drop             (lane_drop[0]),
    .mem_read_addr    (mem_read_addr[0]),
    .mem_read_enable  (mem_read_enable[0]),
    .mem_surf_addr    (mem_surf_addr[0]),
    .mem_slot_addr    (mem_slot_addr[0]),
    .mem_write_enable (mem_write_enable[0]),
    .mem_write_data   (mem_write_data[0]),
    .mem_read_data    (mem_read_data[0])
  );

  // Lane 1
  lpa_lane u_lane1 (
    .clk              (clk_core),
    .rst_n            (rst_lane_n[1]),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (lane_scan_out[1]),
    .frag_write       (lane_write[2*1 +: 2]),
    .frag_entry0      (lane_entry0[1*ENTRY_BITS +: ENTRY_BITS]),
    .frag_entry1      (lane_entry1[1*ENTRY_BITS +: ENTRY_BITS]),
    .frag_end         (lane_end[1]),
    .frag_room        (lane_room[1]),
    .surf_write       (lane_surf_write),
    .surf_addr        (lane_surf_addr),
    .surf_data        (lane_surf_data[1*SURF_BITS +: SURF_BITS]),
    .init_start       (lane_init_start),
    .drain_start      (lane_drain_start),
    .drain_hold       (lane_drain_hold),
    .tile_done        (lane_tile_done[1]),
    .busy             (lane_busy[1]),
    .pal_write        (pal_write),
    .pal_addr         (pal_addr),
    .pal_data         (pal_data),
    .pix_valid        (lane_pix_valid[1]),
    .pix_data         (lane_pix_data[1*PIX_BITS +: PIX_BITS]),
    .drop             (lane_drop[1]),
    .mem_read_addr    (mem_read_addr[1]),
    .mem_read_enable  (mem_read_enable[1]),
    .mem_surf_addr    (mem_surf_addr[1]),
    .mem_slot_addr    (mem_slot_addr[1]),
    .mem_write_enable (mem_write_enable[1]),
    .mem_write_data   (mem_write_data[1]),
    .mem_read_data    (mem_read_data[1])
  );

  // Lane 2
  lpa_lane u_lane2 (
    .clk              (clk_core),
    .rst_n            (rst_lane_n[2]),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (lane_scan_out[2]),
    .frag_write       (lane_write[2*2 +: 2]),
    .frag_entry0      (lane_entry0[2*ENTRY_BITS +: ENTRY_BITS]),
    .frag_entry1      (lane_entry1[2*ENTRY_BITS +: ENTRY_BITS]),
    .frag_end         (lane_end[2]),
    .frag_room        (lane_room[2]),
    .surf_write       (lane_surf_write),
    .surf_addr        (lane_surf_addr),
    .surf_data        (lane_surf_data[2*SURF_BITS +: SURF_BITS]),
    .init_start       (lane_init_start),
    .drain_start      (lane_drain_start),
    .drain_hold       (lane_drain_hold),
    .tile_done        (lane_tile_done[2]),
    .busy             (lane_busy[2]),
    .pal_write        (pal_write),
    .pal_addr         (pal_addr),
    .pal_data         (pal_data),
    .pix_valid        (lane_pix_valid[2]),
    .pix_data         (lane_pix_data[2*PIX_BITS +: PIX_BITS]),
    .drop             (lane_drop[2]),
    .mem_read_addr    (mem_read_addr[2]),
    .mem_read_enable  (mem_read_enable[2]),
    .mem_surf_addr    (mem_surf_addr[2]),
    .mem_slot_addr    (mem_slot_addr[2]),
    .mem_write_enable (mem_write_enable[2]),
    .mem_write_data   (mem_write_data[2]),
    .mem_read_data    (mem_read_data[2])
  );

  // Lane 3
  lpa_lane u_lane3 (
    .clk              (clk_core),
    .rst_n            (rst_lane_n[3]),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (lane_scan_out[3]),
    .frag_write       (lane_write[2*3 +: 2]),
    .frag_entry0      (lane_entry0[3*ENTRY_BITS +: ENTRY_BITS]),
    .frag_entry1      (lane_entry1[3*ENTRY_BITS +: ENTRY_BITS]),
    .frag_end         (lane_end[3]),
    .frag_room        (lane_room[3]),
    .surf_write       (lane_surf_write),
    .surf_addr        (lane_surf_addr),
    .surf_data        (lane_surf_data[3*SURF_BITS +: SURF_BITS]),
    .init_start       (lane_init_start),
    .drain_start      (lane_drain_start),
    .drain_hold       (lane_drain_hold),
    .tile_done        (lane_tile_done[3]),
    .busy             (lane_busy[3]),
    .pal_write        (pal_write),
    .pal_addr         (pal_addr),
    .pal_data         (pal_data),
    .pix_valid        (lane_pix_valid[3]),
    .pix_data         (lane_pix_data[3*PIX_BITS +: PIX_BITS]),
    .drop             (lane_drop[3]),
    .mem_read_addr    (mem_read_addr[3]),
    .mem_read_enable  (mem_read_enable[3]),
    .mem_surf_addr    (mem_surf_addr[3]),
    .mem_slot_addr    (mem_slot_addr[3]),
    .mem_write_enable (mem_write_enable[3]),
    .mem_write_data   (mem_write_data[3]),
    .mem_read_data    (mem_read_data[3])
  );

  // Lane 0 macros
  lpa_mem_stack u_stack0 (
    .clk               (clk_core),
    .rst_n             (rst_lane_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mem_read_addr     (mem_read_addr[0]),
    .mem_read_enable   (mem_read_enable[0]),
    .mem_surf_addr     (mem_surf_addr[0]),
    .mem_slot_addr     (mem_slot_addr[0]),
    .mem_write_enable  (mem_write_enable[0]),
    .mem_write_data    (mem_write_data[0]),
    .mem_read_data     (mem_read_data[0]),
    .bist_select       (bist_select),
    .bist_clear        (bist_clear),
    .port0_enable      (port0_enable),
    .port0_write       (port0_write),
    .port0_addr        (port0_addr),
    .port0_data        (port0_data),
    .port1_enable      (port1_enable),
    .port1_addr        (port1_addr),
    .compare0_enable   (compare0_enable),
    .compare0_expected (compare0_expected),
    .compare1_enable   (compare1_enable),
    .compare1_expected (compare1_expected),
    .bist_fail         (bist_fail_flags[0*MEMS +: MEMS])
  );

  // Lane 1 macros
  lpa_mem_stack u_stack1 (
    .clk               (clk_core),
    .rst_n             (rst_lane_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mem_read_addr     (mem_read_addr[1]),
    .mem_read_enable   (mem_read_enable[1]),
    .mem_surf_addr     (mem_surf_addr[1]),
    .mem_slot_addr     (mem_slot_addr[1]),
    .mem_write_enable  (mem_write_enable[1]),
    .mem_write_data    (mem_write_data[1]),
    .mem_read_data     (mem_read_data[1]),
    .bist_select       (bist_select),
    .bist_clear        (bist_clear),
    .port0_enable      (port0_enable),
    .port0_write       (port0_write),
    .port0_addr        (port0_addr),
    .port0_data        (port0_data),
    .port1_enable      (port1_enable),
    .port1_addr        (port1_addr),
    .compare0_enable   (compare0_enable),
    .compare0_expected (compare0_expected),
    .compare1_enable   (compare1_enable),
    .compare1_expected (compare1_expected),
    .bist_fail         (bist_fail_flags[1*MEMS +: MEMS])
  );

  // Lane 2 macros
  lpa_mem_stack u_stack2 (
    .clk               (clk_core),
    .rst_n             (rst_lane_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mem_read_addr     (mem_read_addr[2]),
    .mem_read_enable   (mem_read_enable[2]),
    .mem_surf_addr     (mem_surf_addr[2]),
    .mem_slot_addr     (mem_slot_addr[2]),
    .mem_write_enable  (mem_write_enable[2]),
    .mem_write_data    (mem_write_data[2]),
    .mem_read_data     (mem_read_data[2]),
    .bist_select       (bist_select),
    .bist_clear        (bist_clear),
    .port0_enable      (port0_enable),
    .port0_write       (port0_write),
    .port0_addr        (port0_addr),
    .port0_data        (port0_data),
    .port1_enable      (port1_enable),
    .port1_addr        (port1_addr),
    .compare0_enable   (compare0_enable),
    .compare0_expected (compare0_expected),
    .compare1_enable   (compare1_enable),
    .compare1_expected (compare1_expected),
    .bist_fail         (bist_fail_flags[2*MEMS +: MEMS])
  );

  // Lane 3 macros
  lpa_mem_stack u_stack3 (
    .clk               (clk_core),
    .rst_n             (rst_lane_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mem_read_addr     (mem_read_addr[3]),
    .mem_read_enable   (mem_read_enable[3]),
    .mem_surf_addr     (mem_surf_addr[3]),
    .mem_slot_addr     (mem_slot_addr[3]),
    .mem_write_enable  (mem_write_enable[3]),
    .mem_write_data    (mem_write_data[3]),
    .mem_read_data     (mem_read_data[3]),
    .bist_select       (bist_select),
    .bist_clear        (bist_clear),
    .port0_enable      (port0_enable),
    .port0_write       (port0_write),
    .port0_addr        (port0_addr),
    .port0_data        (port0_data),
    .port1_enable      (port1_enable),
    .port1_addr        (port1_addr),
    .compare0_enable   (compare0_enable),
    .compare0_expected (compare0_expected),
    .compare1_enable   (compare1_enable),
    .compare1_expected (compare1_expected),
    .bist_fail         (bist_fail_flags[3*MEMS +: MEMS])
  );

  // Memory BIST
  lpa_mbist u_mbist (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .start_register    (bist_register_start),
    .start_pin         (bist_start_sync),
    .sequencer_idle    (sequencer_idle),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_select       (bist_select),
    .bist_clear        (bist_clear),
    .port0_enable      (port0_enable),
    .port0_write       (port0_write),
    .port0_addr        (port0_addr),
    .port0_data        (port0_data),
    .port1_enable      (port1_enable),
    .port1_addr        (port1_addr),
    .compare0_enable   (compare0_enable),
    .compare0_expected (compare0_expected),
    .compare1_enable   (compare1_enable),
    .compare1_expected (compare1_expected),
    .fail_flags        (bist_fail_flags),
    .running           (bist_running),
    .done              (bist_done),
    .fail              (bist_fail),
    .result            (bist_result)
  );

  // AHB-Lite slave. Its front end leaves reset with the pin, not through the
  // synchronizer, so that a transfer in the first cycle after hresetn ends is
  // answered (ERROR until the bridge is up) instead of being lost. AHB-Lite
  // releases HRESETn on an HCLK edge, and no transfer can be under way at the
  // release, so every front-end flop holds its reset value across it.
  lpa_ahb_slave u_ahb_slave (
    .hclk         (hclk_core),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .bridge_up    (bridge_up),
    .bridge_idle  (bridge_idle),
    .bridge_start (bridge_start),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_done  (bridge_done),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata)
  );

  // Register bridge
  lpa_reg_bridge u_reg_bridge (
    .hclk       (hclk_core),
    .hresetn    (hrst_core_n),
    .host_up    (bridge_up),
    .host_idle  (bridge_idle),
    .host_start (bridge_start),
    .host_write (bridge_write),
    .host_addr  (bridge_addr),
    .host_wdata (bridge_wdata),
    .host_done  (bridge_done),
    .host_error (bridge_error),
    .host_rdata (bridge_rdata),
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Registers
  lpa_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .access       (reg_access),
    .write        (reg_write),
    .addr         (reg_addr),
    .wdata        (reg_wdata),
    .rdata        (reg_rdata),
    .pal_write    (pal_write),
    .pal_addr     (pal_addr),
    .pal_data     (pal_data),
    .lane_drop    (lane_drop),
    .lane_drain_start (lane_drain_start),
    .phase        (phase),
    .idle         (sequencer_idle),
    .bist_pending (bist_request),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_result  (bist_result),
    .bist_start   (bist_register_start)
  );

endmodule

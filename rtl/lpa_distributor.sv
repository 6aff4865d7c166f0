// Fragment distributor
//
// A beat of up to two fragments is taken into the input register, turned into
// lane queue entries and steered by {y[0], x[0]} into one register set per lane,
// so it reaches the lane queues two cycles after it was accepted. The beat with
// frag_last closes the port until the sequencer drops accept_enable, and one
// cycle after that beat's entries a tile-end marker goes to all four lanes.
module lpa_distributor
  import lpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Fragment port
  input  logic                         frag_valid,
  output logic                         frag_ready,
  input  logic [2*FRAG_BITS-1:0]       frag_data,
  input  logic [1:0]                   frag_keep,
  input  logic                         frag_last,

  // From the sequencer: fragments may be accepted
  input  logic                         accept_enable,
  // To the sequencer: the beat with frag_last was accepted
  output logic                         last_accepted,

  // Lane queues, lane i in slice i
  input  logic [LANES-1:0]             lane_room,
  output logic [2*LANES-1:0]           lane_write,
  output logic [LANES*ENTRY_BITS-1:0]  lane_entry0,
  output logic [LANES*ENTRY_BITS-1:0]  lane_entry1,
  output logic [LANES-1:0]             lane_end
);

  localparam int COORD_BITS = 5;
  localparam int KEPT_BITS = FRAG_PIXEL_LSB + 2 * COORD_BITS;

  logic                  port_take;
  logic                  last_take;
  logic                  last_block;

  logic [1:0]            held_valid;
  logic [KEPT_BITS-1:0]  held_fragment [2];
  logic                  end_pending;

  logic [COORD_BITS-1:0] x [2];
  logic [COORD_BITS-1:0] y [2];
  logic [ENTRY_BITS-1:0] entry [2];
  logic [1:0]            target [2];
  logic [LANES-1:0]      to_lane [2];

  // Port handshake
  assign port_take = frag_valid & frag_ready;
  assign last_take = port_take & frag_last;

  // frag_ready stays low from the beat after frag_last until accept_enable has
  // been low, because accept_enable falls only two cycles after that beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_ready <= 1'b0;
      last_block <= 1'b0;
    end else begin
      frag_ready <= accept_enable & (&lane_room) & ~last_take & ~last_block;
      last_block <= (last_block | last_take) & accept_enable;
    end
  end

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      last_accepted <= 1'b0;
    end else begin
      held_valid <= frag_keep & {2{port_take}};
      last_accepted <= last_take;
    end
  end

  // Entry format and lane choice
  for (genvar k = 0; k < 2; k++) begin : g_fragment
    logic                 held_clk;
    logic [KEPT_BITS-1:0] fragment_q;

    lpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_take & frag_keep[k]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      fragment_q <= frag_data[k*FRAG_BITS +: KEPT_BITS];
    end

    assign held_fragment[k] = fragment_q;
    assign x[k] = held_fragment[k][FRAG_PIXEL_LSB +: COORD_BITS];
    assign y[k] = held_fragment[k][FRAG_PIXEL_LSB+COORD_BITS +: COORD_BITS];
    assign entry[k] = {y[k][4:1], x[k][4:1], held_fragment[k][ENTRY_QUAD_LSB-1:0]};
    assign target[k] = {y[k][0], x[k][0]};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign to_lane[k][lane] = held_valid[k] & (target[k] == lane);
    end
  end

  // Steering register
  // A lane that gets only fragment 1 takes it as entry0, so its writes are
  // always 00, 01 or 11 and entry0 is the older one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write[2*lane] <= to_lane[0][lane] | to_lane[1][lane];
        lane_write[2*lane+1] <= to_lane[0][lane] & to_lane[1][lane];
      end
    end
  end

  // Each lane's entries clock only when written, entry 1 only with entry 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_entry
    logic                  entry0_clk;
    logic                  entry1_clk;
    logic [ENTRY_BITS-1:0] entry0_q;
    logic [ENTRY_BITS-1:0] entry1_q;

    lpa_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (to_lane[0][lane] | to_lane[1][lane]),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    lpa_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (to_lane[0][lane] & to_lane[1][lane]),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_q <= to_lane[0][lane] ? entry[0] : entry[1];
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= entry[1];
    end

    assign lane_entry0[lane*ENTRY_BITS +: ENTRY_BITS] = entry0_q;
    assign lane_entry1[lane*ENTRY_BITS +: ENTRY_BITS] = entry1_q;
  end

  // Tile-end marker
  // The marker follows the last beat's writes by one cycle. No beat can be
  // written in that cycle, since frag_ready was low the cycle after frag_last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      lane_end <= '0;
    end else begin
      end_pending <= last_accepted;
      lane_end <= {LANES{end_pending}};
    end
  end

endmodule

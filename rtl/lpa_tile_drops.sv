// Drop counts of the last drained tile. Each lane counts the drops of the tile
// in progress, and at every drain start the four counts are copied into held
// registers together with a tile number, while the running counts restart from
// 0. The held counts and the number are read back at word addresses 0x008 to
// 0x00B, and the read term is 0 at every other address.
module lpa_tile_drops
  import lpa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [LANES-1:0]  drop,
  input  logic              drain_start,
  input  logic [9:0]        addr,
  output logic [31:0]       rdata
);

  logic [15:0] held_count [LANES];
  logic [15:0] tile_number;
  logic        number_clk;

  // Running and held counts
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] running;
    logic [15:0] held;
    logic        running_enable;
    logic        running_clk;
    logic        held_clk;

    assign running_enable = drain_start | (drop[lane] & !(&running));

    lpa_clock_gate u_running_gate (
      .clk         (clk),
      .enable      (running_enable),
      .test_enable (scan_en),
      .gated_clk   (running_clk)
    );

    lpa_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (drain_start),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= '0;
      end else if (drain_start) begin
        running <= '0;
      end else begin
        running <= running + 16'd1;
      end
    end

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= running;
      end
    end

    assign held_count[lane] = held;
  end

  // Tile number
  lpa_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_number <= '0;
    end else begin
      tile_number <= tile_number + 16'd1;
    end
  end

  // Read term
  assign rdata = (addr[9:2] == 8'h02) ? {tile_number, held_count[addr[1:0]]} : '0;

  // Drop check
  // A drop in the cycle of a drain start would be cleared with the running
  // count and lost, which the lanes' tile_done rules out. The check is armed
  // by the first reset, because a simulation can start from random values.
  // Nothing else reads the flag, so synthesis leaves it out.
  logic check_armed;

  initial begin
    check_armed = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      drop_outside_drain_start: assert (!(drain_start && (|drop)));
    end
  end

endmodule

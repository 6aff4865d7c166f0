// PORT LIST FIXED; body to be written
module lpa_tile_sequencer
  import lpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Surface port
  input  logic                         surf_valid,
  output logic                         surf_ready,
  input  logic [LANES*SURF_BITS-1:0]   surf_data,

  // Pixel port
  output logic                         pix_valid,
  input  logic                         pix_ready,
  output logic [LANES*PIX_BITS-1:0]    pix_data,
  output logic                         pix_last,

  // Distributor
  output logic                         accept_enable,
  input  logic                         last_accepted,

  // Lanes, broadcast controls and lane i in slice i
  input  logic [LANES-1:0]             lane_tile_done,
  input  logic [LANES-1:0]             lane_busy,
  output logic                         lane_init_start,
  output logic                         lane_drain_start,
  output logic                         lane_drain_hold,
  output logic                         lane_surf_write,
  output logic [QUAD_BITS-1:0]         lane_surf_addr,
  output logic [LANES*SURF_BITS-1:0]   lane_surf_data,
  input  logic [LANES-1:0]             lane_pix_valid,
  input  logic [LANES*PIX_BITS-1:0]    lane_pix_data,

  // BIST handover and status
  input  logic                         bist_request,
  input  logic                         bist_active,
  output logic                         idle,
  output logic [2:0]                   phase
);

endmodule

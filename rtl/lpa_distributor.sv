// PORT LIST FIXED; body to be written
module lpa_distributor
  import lpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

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

endmodule

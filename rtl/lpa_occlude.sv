// Surface occlusion of a light fragment's samples
module lpa_occlude
  import lpa_pkg::*;
(
  input  logic [SAMPLES-1:0]   fragment_mask,
  input  logic [23:0]          fragment_depth,
  input  logic [SURF_BITS-1:0] surface,
  output logic [SAMPLES-1:0]   visible_mask,
  output logic                 hidden
);

  logic [SAMPLES-1:0] surface_mask;
  logic [23:0]        surface_depth;
  logic               nearer;

  assign surface_mask = surface[SURF_BITS-1 -: SAMPLES];
  assign surface_depth = surface[23:0];

  // An equal depth does not occlude.
  assign nearer = surface_depth < fragment_depth;
  assign visible_mask = fragment_mask & ~(surface_mask & {SAMPLES{nearer}});
  assign hidden = visible_mask == '0;

endmodule

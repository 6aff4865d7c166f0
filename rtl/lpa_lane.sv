// PORT LIST FIXED; body to be written
module lpa_lane
  import lpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fragments from the distributor
  input  logic [1:0]             frag_write,
  input  logic [ENTRY_BITS-1:0]  frag_entry0,
  input  logic [ENTRY_BITS-1:0]  frag_entry1,
  input  logic                   frag_end,
  output logic                   frag_room,

  // Surface writes from the sequencer
  input  logic                   surf_write,
  input  logic [QUAD_BITS-1:0]   surf_addr,
  input  logic [SURF_BITS-1:0]   surf_data,

  // Phase control
  input  logic                   init_start,
  input  logic                   drain_start,
  input  logic                   drain_hold,
  output logic                   tile_done,
  output logic                   busy,

  // Palette copy
  input  logic                   pal_write,
  input  logic [PAL_ADDR_BITS-1:0] pal_addr,
  input  logic [CHANNEL_BITS-1:0] pal_data,

  // Resolved pixels and drops
  output logic                   pix_valid,
  output logic [PIX_BITS-1:0]    pix_data,
  output logic                   drop,

  // Macros at the top: {slot 1, slot 0, surface}
  output logic [QUAD_BITS-1:0]   mem_read_addr,
  output logic [MEMS-1:0]        mem_read_enable,
  output logic [QUAD_BITS-1:0]   mem_surf_addr,
  output logic [QUAD_BITS-1:0]   mem_slot_addr,
  output logic [MEMS-1:0]        mem_write_enable,
  output logic [MEMS*SLOT_BITS-1:0] mem_write_data,
  input  logic [MEMS*SLOT_BITS-1:0] mem_read_data
);

endmodule

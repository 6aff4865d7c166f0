// PORT LIST FIXED; body to be written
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

endmodule

// Test clock select at the root of a clock tree
module lpa_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule

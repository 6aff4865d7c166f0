// 256x32 1RW+1R macro with strong drivers on its address and mask pins.
// The macro limits the slew on addr0, addr1 and wmask0 to 0.04 ns, which only
// a 16x inverter at the pin meets, so these inputs arrive inverted.
module lpa_sram (
  input  logic        clk,
  // port 0: read and write
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0_n,
  input  logic [7:0]  addr0_n,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  // port 1: read
  input  logic        csb1,
  input  logic [7:0]  addr1_n,
  output logic [31:0] dout1
);

  logic [3:0] wmask0;
  logic [7:0] addr0;
  logic [7:0] addr1;

  // Pin drivers
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr
    sky130_fd_sc_hd__inv_16 u_addr0_drv (
      .A (addr0_n[bit_index]),
      .Y (addr0[bit_index])
    );
    sky130_fd_sc_hd__inv_16 u_addr1_drv (
      .A (addr1_n[bit_index]),
      .Y (addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wmask
    sky130_fd_sc_hd__inv_16 u_wmask0_drv (
      .A (wmask0_n[bit_index]),
      .Y (wmask0[bit_index])
    );
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

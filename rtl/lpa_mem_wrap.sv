// One lane macro with its BIST and scan logic. The lane writes through port 0
// and reads through port 1, with only the BIST input muxes and the test-mode
// read mux in its way. During BIST the read data of both ports are captured at
// the rising edge after the read and compared a cycle later into a sticky fail
// flag. In test_mode a shadow register holding the XOR of the macro inputs
// stands in for both read ports.
module lpa_mem_wrap
  import lpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // Lane side
  input  logic                  read_enable,
  input  logic [QUAD_BITS-1:0]  read_addr,
  input  logic                  write_enable,
  input  logic [QUAD_BITS-1:0]  write_addr,
  input  logic [SLOT_BITS-1:0]  write_data,
  output logic [SLOT_BITS-1:0]  read_data,

  // BIST, from the stack register
  input  logic                  bist_select,
  input  logic                  bist_clear,
  input  logic                  port0_enable,
  input  logic                  port0_write,
  input  logic [QUAD_BITS-1:0]  port0_addr,
  input  logic [1:0]            port0_data,
  input  logic                  port1_enable,
  input  logic [QUAD_BITS-1:0]  port1_addr,
  input  logic                  compare0_enable,
  input  logic [1:0]            compare0_expected,
  input  logic                  compare1_enable,
  input  logic [1:0]            compare1_expected,
  output logic                  bist_fail
);

  logic                 csb0;
  logic                 web0;
  logic [3:0]           wmask0_n;
  logic [QUAD_BITS-1:0] addr0_n;
  logic [SLOT_BITS-1:0] din0;
  logic [SLOT_BITS-1:0] dout0;
  logic                 csb1;
  logic [QUAD_BITS-1:0] addr1_n;
  logic [SLOT_BITS-1:0] dout1;

  logic [SLOT_BITS-1:0] shadow;
  logic [SLOT_BITS-1:0] shadow_next;
  logic                 shadow_clk;
  logic [SLOT_BITS-1:0] port0_read_data;
  logic [SLOT_BITS-1:0] capture0;
  logic [SLOT_BITS-1:0] capture1;
  logic                 capture_clk;
  logic                 mismatch0;
  logic                 mismatch1;

  // Macro inputs
  assign csb0 = bist_select ? !port0_enable : !write_enable;
  assign web0 = bist_select & !port0_write;
  assign addr0_n = bist_select ? ~port0_addr : ~write_addr;
  assign din0 = bist_select ? {(SLOT_BITS / 2){port0_data}} : write_data;
  assign csb1 = bist_select ? !port1_enable : !read_enable;
  assign addr1_n = bist_select ? ~port1_addr : ~read_addr;

  // Every write in either mode stores the whole word, so the mask is tied on.
  assign wmask0_n = 4'b0000;

  lpa_sram u_sram (
    .clk      (clk),
    .csb0     (csb0),
    .web0     (web0),
    .wmask0_n (wmask0_n),
    .addr0_n  (addr0_n),
    .din0     (din0),
    .dout0    (dout0),
    .csb1     (csb1),
    .addr1_n  (addr1_n),
    .dout1    (dout1)
  );

  // Read data
  assign read_data = test_mode ? shadow : dout1;
  assign port0_read_data = test_mode ? shadow : dout0;

  // Scan shadow
  assign shadow_next = din0 ^ {9'd0, csb0, web0, csb1, wmask0_n, addr1_n, addr0_n};

  lpa_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_next;
  end

  // BIST read capture
  lpa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bist_select),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture0 <= port0_read_data;
    capture1 <= read_data;
  end

  // Compare
  assign mismatch0 = compare0_enable & (capture0 != {(SLOT_BITS / 2){compare0_expected}});
  assign mismatch1 = compare1_enable & (capture1 != {(SLOT_BITS / 2){compare1_expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch0 || mismatch1) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

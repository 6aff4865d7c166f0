`timescale 1ns/1ps

// Macro model with one stuck cell in the instance named by +fault_macro
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_TIME = 1.0;

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // Fault selection
  string fault_macro;
  bit    faulty;
  int    fault_word;
  int    fault_bit;
  int    fault_value;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 0;
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    fault_macro = "";
    fault_word = 90;
    fault_bit = 17;
    fault_value = 0;
    void'($value$plusargs("fault_macro=%s", fault_macro));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    faulty = contains($sformatf("%m"), fault_macro);
    if (faulty) begin
      $display("fault: %m word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
    end
  end

  // Port 0 capture
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(HOLD_TIME) dout0 = 32'bx;
  end

  // Port 1 capture
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #(HOLD_TIME) dout1 = 32'bx;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][8*byte_index +: 8] = din0_reg[8*byte_index +: 8];
        end
      end
      if (faulty && addr0_reg == fault_word[7:0]) begin
        mem[addr0_reg][fault_bit] = fault_value[0];
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY) mem[addr0_reg];
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY) mem[addr1_reg];
    end
  end

endmodule

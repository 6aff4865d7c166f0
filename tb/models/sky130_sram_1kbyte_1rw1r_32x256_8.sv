`timescale 1ns/1ps

// Quiet behavioural model of the kit's 256x32 1RW+1R macro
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

  // Same figures as the kit model: data 3 ns after the falling edge, invalid 1 ns after the next rising edge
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

  // Port 0 capture
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(HOLD_TIME) dout0 = 32'bx;
  end

  // Collisions count once both ports have been deselected for eight edges, as in
  // reset, because before reset a random start state can drive anything
  reg       armed = 1'b0;
  reg [3:0] idle_edges = 4'd0;

  // Port 1 capture
  always @(posedge clk1) begin
    // A write and a read of one word at one edge leave the read undefined
    assert (!(armed && csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && addr0 === addr1))
      else $error("port 0 write and port 1 read of word %0d at one edge", addr1);
    idle_edges = (csb0 === 1'b1 && csb1 === 1'b1) ? idle_edges + 4'd1 : 4'd0;
    if (idle_edges >= 4'd8) begin
      armed = 1'b1;
    end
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

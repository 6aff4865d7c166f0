`timescale 1ns/1ps

// Valid/ready rules of one port
module lpa_tb_handshake #(
  parameter int    WIDTH = 1,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  int               errors = 0;
  string            first_error = "";
  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held = '0;

  function automatic void report(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %0.1f ns: %s %s", $realtime, NAME, message);
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      waiting <= 1'b0;
    end else begin
      if (waiting) begin
        if (valid !== 1'b1) begin
          report("valid fell before ready");
        end else if (payload !== held) begin
          report("payload changed while waiting for ready");
        end
      end
      if (valid === 1'bx || ready === 1'bx) begin
        report("valid or ready unknown");
      end
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule

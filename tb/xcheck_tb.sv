`timescale 1ns/1ps

// Four-state check that no control output is unknown once reset has acted
module xcheck_tb;
  import lpa_pkg::*;

  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                       frag_ready;
  logic                       surf_ready;
  logic                       pix_valid;
  logic [LANES*PIX_BITS-1:0]  pix_data;
  logic                       pix_last;
  logic                       ahb_readyout;
  logic [31:0]                ahb_rdata;
  logic                       ahb_resp;
  logic                       ahb_ready;
  logic                       ahb_sel = 1'b0;
  logic [1:0]                 ahb_trans = 2'b00;
  logic [11:0]                ahb_addr = '0;
  logic                       bist_done;
  logic                       bist_fail;

  string bad = "";
  int    failures = 0;
  bit    checking = 0;

  lpa_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_clk     (test_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .frag_valid   (1'b0),
    .frag_ready   (frag_ready),
    .frag_data    ('0),
    .frag_keep    (2'b00),
    .frag_last    (1'b0),
    .surf_valid   (1'b0),
    .surf_ready   (surf_ready),
    .surf_data    ('0),
    .pix_valid    (pix_valid),
    .pix_ready    (1'b1),
    .pix_data     (pix_data),
    .pix_last     (pix_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_wdata    ('0),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // One slave on the bus
  assign ahb_ready = ahb_readyout;

  always #(9.615 / 2.0) clk = ~clk;
  always #10.0 hclk = ~hclk;

  task automatic check(string name, logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("ERROR %0.1f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check("frag_ready", frag_ready);
      check("surf_ready", surf_ready);
      check("pix_valid", pix_valid);
      check("pix_last", pix_last);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      check("scan_out", scan_out);
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      check("ahb_readyout", ahb_readyout);
      check("ahb_resp", ahb_resp);
    end
  end

  initial begin
    void'($value$plusargs("bad=%s", bad));

    // +bad=no_reset never asserts either reset
    #1;
    if (bad != "no_reset") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    repeat (12) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;

    checking = 1;
    repeat (20) @(posedge hclk);

    // One STATUS read moves the AHB outputs
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 12'h004;
    @(posedge hclk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;

    repeat (CHECK_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d unknown control outputs after reset", failures);
      $display("BENCH FAIL %0d unknown control outputs after reset", failures);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Scan shift through every chain of the stitched top and lane netlists
module scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 200;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 40ns;

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  lpa_top dut (
    .clk          (1'b0),
    .rst_n        (1'b1),
    .hclk         (1'b0),
    .hresetn      (1'b1),
    .test_clk     (test_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .frag_valid   (1'b0),
    .frag_ready   (),
    .frag_data    (128'b0),
    .frag_keep    (2'b0),
    .frag_last    (1'b0),
    .surf_valid   (1'b0),
    .surf_ready   (),
    .surf_data    (128'b0),
    .pix_valid    (),
    .pix_ready    (1'b0),
    .pix_data     (),
    .pix_last     (),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'b0),
    .ahb_trans    (2'b0),
    .ahb_write    (1'b0),
    .ahb_size     (3'b0),
    .ahb_burst    (3'b0),
    .ahb_prot     (4'b0),
    .ahb_wdata    (32'b0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_rdata    (),
    .ahb_resp     (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );

  always #(PERIOD / 2) test_clk = ~test_clk;

  // Chain lengths as the layout flow recorded them: index, flops, lockups
  int length [CHAINS];
  int lockups [CHAINS];

  task automatic read_lengths();
    string path;
    int stream;
    int index;
    int flops;
    int latches;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    while ($fscanf(stream, "%d %d %d", index, flops, latches) == 3) begin
      length[index] = flops;
      lockups[index] = latches;
    end
    $fclose(stream);
    foreach (length[i]) begin
      if (length[i] < 1 || length[i] + CHECKED_BITS > MAX_LENGTH) begin
        $fatal(1, "no usable length for chain %0d in %s", i, path);
      end
    end
  endtask

  // Shift
  // At each falling edge the bench reads scan_out and drives the next scan_in bit, so the bit driven at edge n
  // leaves a chain of L flops at edge n + L. The lockup latches pass their bit in the low phase and add no cycle.
  logic sent [CHAINS][MAX_LENGTH];
  logic seen [CHAINS][MAX_LENGTH];

  function automatic int delay_of(int chain, int first, int last);
    for (int shift = first; shift <= last; shift++) begin
      bit match;
      match = 1;
      for (int n = 0; n < CHECKED_BITS; n++) begin
        if (seen[chain][n + shift] !== sent[chain][n]) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return shift;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failed;
    read_lengths();
    cycles = 0;
    foreach (length[i]) begin
      cycles = length[i] > cycles ? length[i] : cycles;
    end
    cycles += CHECKED_BITS + 8;

    for (int n = 0; n < cycles; n++) begin
      @(negedge test_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][n] = scan_out[i];
        sent[i][n] = 1'($urandom);
        scan_in[i] = sent[i][n];
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int errors;
      int measured;
      errors = 0;
      for (int n = 0; n < CHECKED_BITS; n++) begin
        if (seen[i][n + length[i]] !== sent[i][n]) begin
          errors++;
        end
      end
      measured = delay_of(i, 1, length[i] + 8);
      if (errors == 0) begin
        $display("chain %2d: pass, %0d flops and %0d lockups, %0d bits out after %0d cycles",
                 i, length[i], lockups[i], CHECKED_BITS, measured);
      end else begin
        failed++;
        $display("chain %2d: FAIL, %0d of %0d bits wrong after %0d cycles, shift seen %s",
                 i, errors, CHECKED_BITS, length[i], measured < 0 ? "at no length" : $sformatf("after %0d", measured));
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

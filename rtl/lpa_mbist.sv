// March C- controller for all twelve macros at once. It runs the six elements
// on port 0 with a solid and then a checkerboard background, and has port 1
// read every word in the cycle after port 0 writes it, so both ports see each
// address with both values. A start stays pending until the tile sequencer is
// idle, and the wrappers compare their own read data against the expected
// values sent with each operation.
module lpa_mbist
  import lpa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Start requests
  input  logic                      start_register,
  input  logic                      start_pin,

  // Sequencer handover
  input  logic                      sequencer_idle,
  output logic                      bist_request,
  output logic                      bist_active,

  // Broadcast to the memory stacks
  output logic                      bist_select,
  output logic                      bist_clear,
  output logic                      port0_enable,
  output logic                      port0_write,
  output logic [QUAD_BITS-1:0]      port0_addr,
  output logic [1:0]                port0_data,
  output logic                      port1_enable,
  output logic [QUAD_BITS-1:0]      port1_addr,
  output logic                      compare0_enable,
  output logic [1:0]                compare0_expected,
  output logic                      compare1_enable,
  output logic [1:0]                compare1_expected,

  // Fail flags from the stacks, macro 3*lane+m
  input  logic [LANES*MEMS-1:0]     fail_flags,

  // Status
  output logic                      running,
  output logic                      done,
  output logic                      fail,
  output logic [LANES*MEMS-1:0]     result
);

  // A port 1 compare shows at the stack flag outputs 6 cycles after its port 0
  // write leaves here, so the run ends 7 cycles after the last operation.
  localparam int TAIL_CYCLES = 7;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        start_pin_last;
  logic        start_request;
  logic        pending_settled;
  logic        take;
  logic        marching;
  logic [2:0]  tail_count;
  logic        finish;

  logic        background;
  logic [2:0]  element;
  logic [QUAD_BITS-1:0] address;
  logic        second;

  logic        paired;
  logic        descending;
  logic        is_write;
  logic        value;
  logic        last_address;
  logic        last_operation;
  logic [2:0]  next_element;

  logic        compare0_stage;
  logic [1:0]  compare0_stage_expected;
  logic        compare1_stage;
  logic [1:0]  compare1_stage_expected;
  logic [1:0]  port1_data;

  // Start
  assign start_request = start_register | (start_pin & !start_pin_last);

  // A start is taken only after the request has been out for a full cycle, so
  // that idle already reflects any surface beat the sequencer took meanwhile.
  assign take = bist_request & pending_settled & sequencer_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin_last <= 1'b1;
      bist_request <= 1'b0;
      pending_settled <= 1'b0;
    end else begin
      start_pin_last <= start_pin;
      pending_settled <= bist_request & !take;
      if (take) begin
        bist_request <= 1'b0;
      end else if (start_request && !running) begin
        bist_request <= 1'b1;
      end
    end
  end

  // Run control
  assign bist_active = running;
  assign finish = running & !marching & (tail_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      marching <= 1'b0;
      tail_count <= '0;
      bist_select <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      result <= '0;
    end else begin
      bist_clear <= take;
      if (take) begin
        running <= 1'b1;
        marching <= 1'b1;
        bist_select <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        result <= '0;
      end else if (marching) begin
        if (last_operation) begin
          marching <= 1'b0;
          tail_count <= 3'(TAIL_CYCLES - 1);
        end
      end else if (finish) begin
        running <= 1'b0;
        bist_select <= 1'b0;
        done <= 1'b1;
        fail <= |fail_flags;
        result <= fail_flags;
      end else if (running) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  // March position
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign is_write = (element == 3'd0) | (paired & second);
  assign value = is_write ? element[0] : !element[0];
  assign last_address = descending ? (address == '0) : (&address);
  assign last_operation = background & (element == LAST_ELEMENT) & last_address;
  assign next_element = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (take) begin
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (marching) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;
          if (element == LAST_ELEMENT) begin
            background <= 1'b1;
          end
        end
      end
    end
  end

  // Port 0 operation
  // The checkerboard flips between even and odd data bits and between even
  // and odd addresses. Data go out as {odd bits, even bits}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= 1'b0;
      port0_write <= 1'b0;
      port0_addr <= '0;
      port0_data <= '0;
    end else begin
      port0_enable <= marching;
      port0_write <= marching & is_write;
      port0_addr <= address;
      port0_data <= {value ^ (background & !address[0]), value ^ (background & address[0])};
    end
  end

  // Port 1 reads the word written in the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_enable <= 1'b0;
      port1_addr <= '0;
      port1_data <= '0;
    end else begin
      port1_enable <= port0_enable & port0_write;
      port1_addr <= port0_addr;
      port1_data <= port0_data;
    end
  end

  // Compares trail their reads by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare0_stage <= 1'b0;
      compare0_stage_expected <= '0;
      compare0_enable <= 1'b0;
      compare0_expected <= '0;
      compare1_stage <= 1'b0;
      compare1_stage_expected <= '0;
      compare1_enable <= 1'b0;
      compare1_expected <= '0;
    end else begin
      compare0_stage <= port0_enable & !port0_write;
      compare0_stage_expected <= port0_data;
      compare0_enable <= compare0_stage;
      compare0_expected <= compare0_stage_expected;
      compare1_stage <= port1_enable;
      compare1_stage_expected <= port1_data;
      compare1_enable <= compare1_stage;
      compare1_expected <= compare1_stage_expected;
    end
  end

endmodule

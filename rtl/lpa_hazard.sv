// Issue control and in-flight pixel check for the merge loop.
// An item issues from the queue head or from the clear and drain sequencer, and a fragment to the pixel issued in
// the previous cycle waits one cycle. At C the slot words read from the macros are replaced by the newest copy
// still in flight, from the write stage or the last two writes, and an M2 result to the same pixel is forwarded
// into M1 of the next item. The lane also owns the write stage, so both ports of the slot macros are driven here.
module lpa_hazard
  import lpa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Issue candidates
  input  logic                     head_valid,
  input  logic [ENTRY_BITS-1:0]    head_entry,
  output logic                     head_issue,
  input  logic                     op_valid,
  input  logic                     op_drain,
  input  logic [QUAD_BITS-1:0]     op_quad,

  // Read port of all three macros
  output logic [QUAD_BITS-1:0]     mem_read_addr,
  output logic [MEMS-1:0]          mem_read_enable,
  input  logic [MEMS*SLOT_BITS-1:0] mem_read_data,

  // C stage
  output logic                     c_valid,
  output logic                     c_fragment,
  output logic                     c_drain,
  output logic [QUAD_BITS-1:0]     c_quad,
  output logic [ENTRY_QUAD_LSB-1:0] c_fields,
  output logic [SURF_BITS-1:0]     c_surface,
  output logic [2*SLOT_BITS-1:0]   c_read_slots,
  output logic [2*SLOT_BITS-1:0]   c_slots,

  // Merge stages
  input  logic                     m1_valid,
  input  logic                     m2_valid,
  input  logic [QUAD_BITS-1:0]     m2_quad,
  input  logic [2*SLOT_BITS-1:0]   m2_slots,
  output logic                     m1_bypass,

  // Slot write port
  output logic                     slot_write,
  output logic [QUAD_BITS-1:0]     slot_addr,
  output logic [2*SLOT_BITS-1:0]   slot_data,

  output logic                     pipe_busy
);

  // In-flight depth. An item issued in cycle 0 reads at the edge starting cycle 1 and writes at the edge ending
  // cycle 5, so a later item to the same pixel misses that write when it issues up to five cycles after it.
  // At distance 1 it waits, at 2 it takes the M2 result in M1, at 3 the W stage at C, and at 4 and 5 the
  // last-writes register at C. At 5 the read and the write meet at one edge, so the slot read is suppressed.

  // Issue
  logic [QUAD_BITS-1:0] head_quad;
  logic [QUAD_BITS-1:0] issue_quad;
  logic                 issue;
  logic                 stall;
  logic                 read_slots;
  logic                 write_collision;

  logic                      i_valid;
  logic                      i_fragment;
  logic                      i_drain;
  logic [QUAD_BITS-1:0]      i_quad;
  logic [ENTRY_QUAD_LSB-1:0] i_fields;
  logic                      i_fields_clk;

  assign head_quad = head_entry[ENTRY_QUAD_LSB +: QUAD_BITS];
  assign stall = i_valid & (i_quad == head_quad);
  assign head_issue = head_valid & ~op_valid & ~stall;
  assign issue = head_issue | op_valid;
  assign issue_quad = op_valid ? op_quad : head_quad;

  // The write leaving M2 now is captured by the macro at the same edge as this read.
  assign write_collision = m2_valid & (m2_quad == issue_quad);
  assign read_slots = (op_drain | ~op_valid) & ~write_collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      i_fragment <= 1'b0;
      i_drain <= 1'b0;
      i_quad <= '0;
      mem_read_addr <= '0;
      mem_read_enable <= '0;
    end else begin
      i_valid <= issue;
      i_fragment <= head_issue;
      i_drain <= op_valid & op_drain;
      i_quad <= issue_quad;
      mem_read_addr <= issue_quad;
      mem_read_enable[MEM_SURF] <= head_issue;
      mem_read_enable[MEM_SLOT0] <= issue & read_slots;
      mem_read_enable[MEM_SLOT1] <= issue & read_slots;
    end
  end

  lpa_clock_gate u_i_fields_gate (
    .clk         (clk),
    .enable      (head_issue),
    .test_enable (scan_en),
    .gated_clk   (i_fields_clk)
  );

  always_ff @(posedge i_fields_clk) begin
    i_fields <= head_entry[ENTRY_QUAD_LSB-1:0];
  end

  // R and C stages
  logic                      r_valid;
  logic                      r_fragment;
  logic                      r_drain;
  logic [QUAD_BITS-1:0]      r_quad;
  logic [ENTRY_QUAD_LSB-1:0] r_fields;
  logic [MEMS*SLOT_BITS-1:0] read_capture;
  logic                      r_fields_clk;
  logic                      c_fields_clk;
  logic                      capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_fragment <= 1'b0;
      r_drain <= 1'b0;
      c_valid <= 1'b0;
      c_fragment <= 1'b0;
      c_drain <= 1'b0;
    end else begin
      r_valid <= i_valid;
      r_fragment <= i_fragment;
      r_drain <= i_drain;
      c_valid <= r_valid;
      c_fragment <= r_fragment;
      c_drain <= r_drain;
    end
  end

  always_ff @(posedge clk) begin
    r_quad <= i_quad;
    c_quad <= r_quad;
  end

  // Fragment fields move only with a fragment, and read data only with an item in R
  lpa_clock_gate u_r_fields_gate (
    .clk         (clk),
    .enable      (i_fragment),
    .test_enable (scan_en),
    .gated_clk   (r_fields_clk)
  );

  lpa_clock_gate u_c_fields_gate (
    .clk         (clk),
    .enable      (r_fragment),
    .test_enable (scan_en),
    .gated_clk   (c_fields_clk)
  );

  lpa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge r_fields_clk) begin
    r_fields <= i_fields;
  end

  always_ff @(posedge c_fields_clk) begin
    c_fields <= r_fields;
  end

  always_ff @(posedge capture_clk) begin
    read_capture <= mem_read_data;
  end

  assign c_surface = read_capture[MEM_SURF*SLOT_BITS +: SLOT_BITS];
  assign c_read_slots = read_capture[MEM_SLOT0*SLOT_BITS +: 2*SLOT_BITS];

  // Write stage and last writes
  logic                   last0_valid;
  logic [QUAD_BITS-1:0]   last0_quad;
  logic [2*SLOT_BITS-1:0] last0_slots;
  logic                   last1_valid;
  logic [QUAD_BITS-1:0]   last1_quad;
  logic [2*SLOT_BITS-1:0] last1_slots;
  logic                   write_clk;
  logic                   last0_clk;
  logic                   last1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_addr <= '0;
      last0_valid <= 1'b0;
      last1_valid <= 1'b0;
    end else begin
      slot_write <= m2_valid;
      slot_addr <= m2_quad;
      last0_valid <= slot_write;
      last1_valid <= last0_valid;
    end
  end

  lpa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  lpa_clock_gate u_last0_gate (
    .clk         (clk),
    .enable      (slot_write),
    .test_enable (scan_en),
    .gated_clk   (last0_clk)
  );

  lpa_clock_gate u_last1_gate (
    .clk         (clk),
    .enable      (last0_valid),
    .test_enable (scan_en),
    .gated_clk   (last1_clk)
  );

  always_ff @(posedge write_clk) begin
    slot_data <= m2_slots;
  end

  always_ff @(posedge last0_clk) begin
    last0_quad <= slot_addr;
    last0_slots <= slot_data;
  end

  always_ff @(posedge last1_clk) begin
    last1_quad <= last0_quad;
    last1_slots <= last0_slots;
  end

  // Newest copy at C
  logic hit_write;
  logic hit_last0;
  logic hit_last1;

  assign hit_write = slot_write & (slot_addr == c_quad);
  assign hit_last0 = last0_valid & (last0_quad == c_quad);
  assign hit_last1 = last1_valid & (last1_quad == c_quad);

  always_comb begin
    if (hit_write) begin
      c_slots = slot_data;
    end else if (hit_last0) begin
      c_slots = last0_slots;
    end else if (hit_last1) begin
      c_slots = last1_slots;
    end else begin
      c_slots = c_read_slots;
    end
  end

  // The item now in M2 writes while the C item is in M1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_bypass <= 1'b0;
    end else begin
      m1_bypass <= m2_valid & (m2_quad == c_quad);
    end
  end

  assign pipe_busy = i_valid | r_valid | c_valid | m1_valid | m2_valid | slot_write;

endmodule

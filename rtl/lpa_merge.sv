// Merge of a light fragment into the two stored slots of its pixel.
// M1 takes the newest slot words, matches the class, finds free slots and forms the weakness of both slots and of
// the fragment in carry-save form. M2 adds the intensity with saturation, compares weaknesses and builds both slot
// words for the write stage. Clear and drain items pass through and write zeros, and a fragment that occlusion
// left without samples writes its slots back unchanged.
module lpa_merge
  import lpa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // C stage
  input  logic                      c_valid,
  input  logic                      c_fragment,
  input  logic [QUAD_BITS-1:0]      c_quad,
  input  logic [3:0]                c_class,
  input  logic [15:0]               c_intensity,
  input  logic [2*SLOT_BITS-1:0]    c_slots,
  input  logic [SAMPLES-1:0]        c_visible_mask,
  input  logic                      c_hidden,

  // Forwarding from the write stage
  input  logic                      m1_bypass,
  input  logic [2*SLOT_BITS-1:0]    write_slots,

  output logic                      m1_valid,
  output logic                      m2_valid,
  output logic [QUAD_BITS-1:0]      m2_quad,
  output logic [2*SLOT_BITS-1:0]    m2_slots,
  output logic                      drop
);

  localparam int INTENSITY_BITS = 16;
  localparam int CLASS_BITS = 4;
  localparam int WEAK_BITS = 23;
  localparam logic [SLOT_INTENSITY_BITS-1:0] INTENSITY_MAX = '1;

  typedef logic [2*WEAK_BITS-1:0] weakness_t;

  function automatic logic [3:0] popcount(input logic [SAMPLES-1:0] mask);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < SAMPLES; index++) begin
      total = total + 4'(mask[index]);
    end
    return total;
  endfunction

  // Intensity x popcount as {carry, sum}. A count of eight has no other bit set, so its row shares the first.
  function automatic weakness_t weakness(input logic [SLOT_INTENSITY_BITS-1:0] intensity,
                                         input logic [SAMPLES-1:0] mask);
    logic [3:0]           count;
    logic [WEAK_BITS-1:0] row0;
    logic [WEAK_BITS-1:0] row1;
    logic [WEAK_BITS-1:0] row2;
    logic [WEAK_BITS-1:0] sum;
    logic [WEAK_BITS-1:0] carry;
    count = popcount(mask);
    row0 = count[0] ? WEAK_BITS'(intensity) : (count[3] ? WEAK_BITS'(intensity) << 3 : '0);
    row1 = count[1] ? WEAK_BITS'(intensity) << 1 : '0;
    row2 = count[2] ? WEAK_BITS'(intensity) << 2 : '0;
    sum = row0 ^ row1 ^ row2;
    carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    return {carry, sum};
  endfunction

  // True when a < b, both in carry-save form. Two 3:2 levels add the complements of b, and the free low bit of
  // each carry row supplies one of the two ones that complete the negation, so a single adder remains.
  function automatic logic less(input weakness_t a, input weakness_t b);
    logic [WEAK_BITS+1:0] a_sum;
    logic [WEAK_BITS+1:0] a_carry;
    logic [WEAK_BITS+1:0] b_sum;
    logic [WEAK_BITS+1:0] b_carry;
    logic [WEAK_BITS+1:0] sum1;
    logic [WEAK_BITS+1:0] carry1;
    logic [WEAK_BITS+1:0] sum2;
    logic [WEAK_BITS+1:0] carry2;
    logic [WEAK_BITS+1:0] difference;
    a_sum = {2'b0, a[WEAK_BITS-1:0]};
    a_carry = {2'b0, a[2*WEAK_BITS-1:WEAK_BITS]};
    b_sum = ~{2'b0, b[WEAK_BITS-1:0]};
    b_carry = ~{2'b0, b[2*WEAK_BITS-1:WEAK_BITS]};
    sum1 = a_sum ^ a_carry ^ b_sum;
    carry1 = (((a_sum & a_carry) | (a_sum & b_sum) | (a_carry & b_sum)) << 1) | (WEAK_BITS + 2)'(1);
    sum2 = sum1 ^ carry1 ^ b_carry;
    carry2 = (((sum1 & carry1) | (sum1 & b_carry) | (carry1 & b_carry)) << 1) | (WEAK_BITS + 2)'(1);
    difference = sum2 + carry2;
    return difference[WEAK_BITS+1];
  endfunction

  // M1 registers
  logic                      m1_fragment;
  logic [QUAD_BITS-1:0]      m1_quad;
  logic [CLASS_BITS-1:0]     m1_class;
  logic [INTENSITY_BITS-1:0] m1_intensity;
  logic [SAMPLES-1:0]        m1_mask;
  logic                      m1_hidden;
  logic [2*SLOT_BITS-1:0]    m1_stored;
  logic                      m1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_fragment <= 1'b0;
    end else begin
      m1_valid <= c_valid;
      m1_fragment <= c_fragment;
    end
  end

  always_ff @(posedge clk) begin
    m1_quad <= c_quad;
  end

  // Clear and drain items write zeros, so only a fragment loads the merge operands.
  lpa_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (c_fragment),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_class <= c_class;
    m1_intensity <= c_intensity;
    m1_mask <= c_visible_mask;
    m1_hidden <= c_hidden;
    m1_stored <= c_slots;
  end

  // Class match, free slots, weakness
  logic [SLOT_BITS-1:0]           slot0;
  logic [SLOT_BITS-1:0]           slot1;
  logic [SAMPLES-1:0]             mask0;
  logic [SAMPLES-1:0]             mask1;
  logic [CLASS_BITS-1:0]          class0;
  logic [CLASS_BITS-1:0]          class1;
  logic [SLOT_INTENSITY_BITS-1:0] intensity0;
  logic [SLOT_INTENSITY_BITS-1:0] intensity1;
  logic                           used0;
  logic                           used1;
  logic                           hit0;
  logic                           hit1;
  logic [SLOT_INTENSITY_BITS-1:0] fragment_intensity;

  assign slot0 = m1_bypass ? write_slots[SLOT_BITS-1:0] : m1_stored[SLOT_BITS-1:0];
  assign slot1 = m1_bypass ? write_slots[2*SLOT_BITS-1:SLOT_BITS] : m1_stored[2*SLOT_BITS-1:SLOT_BITS];
  assign mask0 = slot0[SLOT_MASK_LSB +: SAMPLES];
  assign mask1 = slot1[SLOT_MASK_LSB +: SAMPLES];
  assign class0 = slot0[SLOT_CLASS_LSB +: CLASS_BITS];
  assign class1 = slot1[SLOT_CLASS_LSB +: CLASS_BITS];
  assign intensity0 = slot0[SLOT_INTENSITY_BITS-1:0];
  assign intensity1 = slot1[SLOT_INTENSITY_BITS-1:0];
  assign used0 = slot0 != '0;
  assign used1 = slot1 != '0;
  assign hit0 = used0 & (class0 == m1_class);
  assign hit1 = used1 & (class1 == m1_class);
  assign fragment_intensity = SLOT_INTENSITY_BITS'(m1_intensity);

  // M2 registers
  logic                           m2_fragment;
  logic                           m2_keep;
  logic                           m2_hit0;
  logic                           m2_hit1;
  logic                           m2_free0;
  logic                           m2_free1;
  logic [CLASS_BITS-1:0]          m2_class;
  logic [INTENSITY_BITS-1:0]      m2_intensity;
  logic [SAMPLES-1:0]             m2_mask;
  logic [SLOT_BITS-1:0]           m2_slot0;
  logic [SLOT_BITS-1:0]           m2_slot1;
  logic [SLOT_INTENSITY_BITS-1:0] m2_merge_intensity;
  logic [SAMPLES-1:0]             m2_merge_mask;
  weakness_t                      m2_weak0;
  weakness_t                      m2_weak1;
  weakness_t                      m2_weak_new;
  logic                           m2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_fragment <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_fragment <= m1_fragment;
    end
  end

  always_ff @(posedge clk) begin
    m2_quad <= m1_quad;
  end

  lpa_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_fragment),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_keep <= ~m1_hidden;
    m2_hit0 <= hit0;
    m2_hit1 <= hit1;
    m2_free0 <= ~used0;
    m2_free1 <= ~used1;
    m2_class <= m1_class;
    m2_intensity <= m1_intensity;
    m2_mask <= m1_mask;
    m2_slot0 <= slot0;
    m2_slot1 <= slot1;
    m2_merge_intensity <= hit0 ? intensity0 : intensity1;
    m2_merge_mask <= hit0 ? mask0 : mask1;
    m2_weak0 <= weakness(intensity0, mask0);
    m2_weak1 <= weakness(intensity1, mask1);
    m2_weak_new <= weakness(fragment_intensity, m1_mask);
  end

  // Saturating add
  logic [SLOT_INTENSITY_BITS:0]   sum;
  logic [SLOT_INTENSITY_BITS-1:0] merged_intensity;
  logic [SLOT_BITS-1:0]           merged_word;
  logic [SLOT_BITS-1:0]           new_word;

  assign sum = {1'b0, m2_merge_intensity} + (SLOT_INTENSITY_BITS + 1)'(m2_intensity);
  assign merged_intensity = sum[SLOT_INTENSITY_BITS] ? INTENSITY_MAX : sum[SLOT_INTENSITY_BITS-1:0];
  assign merged_word = {m2_merge_mask | m2_mask, m2_class, merged_intensity};
  assign new_word = {m2_mask, m2_class, SLOT_INTENSITY_BITS'(m2_intensity)};

  // Slot choice and replacement
  logic hit;
  logic full;
  logic slot1_weaker;
  logic new_not_above0;
  logic new_not_above1;
  logic take0;
  logic take1;
  logic contest;

  assign hit = m2_hit0 | m2_hit1;
  assign full = ~m2_free0 & ~m2_free1;
  assign contest = m2_valid & m2_fragment & m2_keep & ~hit & full;

  // Between equally weak slots slot 0 is compared, and a tie with the new fragment drops the new fragment.
  assign slot1_weaker = less(m2_weak1, m2_weak0);
  assign new_not_above0 = ~less(m2_weak0, m2_weak_new);
  assign new_not_above1 = ~less(m2_weak1, m2_weak_new);

  assign take0 = m2_free0 | (full & ~slot1_weaker & ~new_not_above0);
  assign take1 = (~m2_free0 & m2_free1) | (full & slot1_weaker & ~new_not_above1);

  always_comb begin
    m2_slots = {m2_slot1, m2_slot0};
    if (!m2_fragment) begin
      m2_slots = '0;
    end else if (m2_keep) begin
      if (m2_hit0) begin
        m2_slots[SLOT_BITS-1:0] = merged_word;
      end else if (m2_hit1) begin
        m2_slots[2*SLOT_BITS-1:SLOT_BITS] = merged_word;
      end else if (take0) begin
        m2_slots[SLOT_BITS-1:0] = new_word;
      end else if (take1) begin
        m2_slots[2*SLOT_BITS-1:SLOT_BITS] = new_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= contest;
    end
  end

endmodule

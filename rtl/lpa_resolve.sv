// Palette copy and resolve of drained pixels to 16-bit linear RGB.
// Each channel datapath forms palette x intensity x popcount(mask) for both slots. The weight intensity x popcount
// comes first, the 16 x 23-bit product is then reduced to carry-save form, and the two slots are summed with the
// final add split at the 2^-19 scale point ahead of saturation. With fewer than three datapaths a pixel takes one
// pass per group of channels, the later passes working from a held copy of its slots.
module lpa_resolve
  import lpa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Palette writes
  input  logic                     pal_write,
  input  logic [PAL_ADDR_BITS-1:0] pal_addr,
  input  logic [CHANNEL_BITS-1:0]  pal_data,

  // Drained slots at C
  input  logic                     drain_valid,
  input  logic [2*SLOT_BITS-1:0]   drain_slots,

  output logic                     pix_valid,
  output logic [PIX_BITS-1:0]      pix_data,
  output logic                     busy
);

  localparam int CHANNELS = 3;
  localparam int DATAPATHS = RESOLVE_CHANNELS;
  localparam int PASSES = (CHANNELS + DATAPATHS - 1) / DATAPATHS;
  localparam int SLOTS = 2;
  localparam int CLASS_BITS = 4;
  localparam int COUNT_BITS = 4;
  localparam int WEIGHT_BITS = 23;
  localparam int PRODUCT_BITS = 39;
  localparam int TOTAL_BITS = 40;
  localparam int SCALE_SHIFT = 19;
  localparam int SCALED_BITS = TOTAL_BITS - SCALE_SHIFT;

  typedef logic [2*PRODUCT_BITS-1:0] carry_save_t;

  function automatic logic [COUNT_BITS-1:0] popcount(input logic [SAMPLES-1:0] mask);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int index = 0; index < SAMPLES; index++) begin
      total = total + COUNT_BITS'(mask[index]);
    end
    return total;
  endfunction

  // Intensity x popcount. A count of eight has no other bit set, so its row shares the first.
  function automatic logic [WEIGHT_BITS-1:0] weight_of(input logic [SLOT_INTENSITY_BITS-1:0] intensity,
                                                       input logic [COUNT_BITS-1:0] count);
    logic [WEIGHT_BITS-1:0] row0;
    logic [WEIGHT_BITS-1:0] row1;
    logic [WEIGHT_BITS-1:0] row2;
    logic [WEIGHT_BITS-1:0] sum;
    logic [WEIGHT_BITS-1:0] carry;
    row0 = count[0] ? WEIGHT_BITS'(intensity) : (count[3] ? WEIGHT_BITS'(intensity) << 3 : '0);
    row1 = count[1] ? WEIGHT_BITS'(intensity) << 1 : '0;
    row2 = count[2] ? WEIGHT_BITS'(intensity) << 2 : '0;
    sum = row0 ^ row1 ^ row2;
    carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    return sum + carry;
  endfunction

  function automatic carry_save_t compress(input logic [PRODUCT_BITS-1:0] a,
                                           input logic [PRODUCT_BITS-1:0] b,
                                           input logic [PRODUCT_BITS-1:0] c);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Weight x colour as {carry, sum}: 16 rows reduced to two by six levels of 3:2 compressors.
  // Every row is non-negative and the product is below 2^39, so no carry is lost at 39 bits.
  function automatic carry_save_t product(input logic [WEIGHT_BITS-1:0] weight,
                                          input logic [CHANNEL_BITS-1:0] colour);
    logic [PRODUCT_BITS-1:0] level0 [16];
    logic [PRODUCT_BITS-1:0] level1 [11];
    logic [PRODUCT_BITS-1:0] level2 [8];
    logic [PRODUCT_BITS-1:0] level3 [6];
    logic [PRODUCT_BITS-1:0] level4 [4];
    logic [PRODUCT_BITS-1:0] level5 [3];
    for (int row = 0; row < 16; row++) begin
      level0[row] = colour[row] ? PRODUCT_BITS'(weight) << row : '0;
    end
    for (int group = 0; group < 5; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(level0[3*group], level0[3*group+1], level0[3*group+2]);
    end
    level1[10] = level0[15];
    for (int group = 0; group < 3; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2*group+1], level4[2*group]} = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // Palette write registers
  logic                     write_q;
  logic [PAL_ADDR_BITS-1:0] address_q;
  logic [CHANNEL_BITS-1:0]  colour_q;
  logic                     write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pal_write;
    end
  end

  lpa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pal_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    address_q <= pal_addr;
    colour_q <= pal_data;
  end

  // Palette copy, one gated register per class and channel
  logic [CHANNEL_BITS-1:0] palette [CLASSES][CHANNELS];

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      logic                    colour_clk;
      logic [CHANNEL_BITS-1:0] colour;

      lpa_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_q & (address_q == PAL_ADDR_BITS'(class_index * 4 + channel))),
        .test_enable (scan_en),
        .gated_clk   (colour_clk)
      );

      always_ff @(posedge colour_clk or negedge rst_n) begin
        if (!rst_n) begin
          colour <= '0;
        end else begin
          colour <= colour_q;
        end
      end

      assign palette[class_index][channel] = colour;
    end
  end

  // Passes
  logic [PASSES-1:0]      pass_valid;
  logic [1:0]             pass_index;
  logic [2*SLOT_BITS-1:0] source_slots;
  logic                   pass_any;

  assign pass_valid[0] = drain_valid;
  assign pass_any = |pass_valid;

  if (PASSES > 1) begin : g_held
    logic [PASSES-1:1]      later_valid;
    logic [2*SLOT_BITS-1:0] held_slots;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        later_valid <= '0;
      end else begin
        later_valid <= pass_valid[PASSES-2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (drain_valid) begin
        held_slots <= drain_slots;
      end
    end

    assign pass_valid[PASSES-1:1] = later_valid;
    assign source_slots = drain_valid ? drain_slots : held_slots;

    always_comb begin
      pass_index = '0;
      for (int pass = 1; pass < PASSES; pass++) begin
        if (pass_valid[pass]) begin
          pass_index = 2'(pass);
        end
      end
    end
  end else begin : g_direct
    assign source_slots = drain_slots;
    assign pass_index = '0;
  end

  // Popcount and weight, shared by the channels
  logic                           stage1_last;
  logic [COUNT_BITS-1:0]          stage1_count [SLOTS];
  logic [SLOT_INTENSITY_BITS-1:0] stage1_intensity [SLOTS];
  logic                           stage2_last;
  logic [WEIGHT_BITS-1:0]         stage2_weight [SLOTS];
  logic [CLASS_BITS-1:0]          source_class [SLOTS];
  logic                           stage3_last;
  logic                           stage4_last;
  logic                           stage1_any;
  logic                           count_clk;
  logic                           weight_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_any <= 1'b0;
      stage1_last <= 1'b0;
      stage2_last <= 1'b0;
      stage3_last <= 1'b0;
      stage4_last <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      stage1_any <= pass_any;
      stage1_last <= pass_valid[PASSES-1];
      stage2_last <= stage1_last;
      stage3_last <= stage2_last;
      stage4_last <= stage3_last;
      pix_valid <= stage4_last;
    end
  end

  // Every pass loads the shared stages, and the later passes load the same slots again.
  lpa_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_any),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  lpa_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (stage1_any),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SLOT_BITS-1:0] word;

    assign word = source_slots[slot*SLOT_BITS +: SLOT_BITS];
    assign source_class[slot] = word[SLOT_CLASS_LSB +: CLASS_BITS];

    always_ff @(posedge count_clk) begin
      stage1_count[slot] <= popcount(word[SLOT_MASK_LSB +: SAMPLES]);
      stage1_intensity[slot] <= word[SLOT_INTENSITY_BITS-1:0];
    end

    always_ff @(posedge weight_clk) begin
      stage2_weight[slot] <= weight_of(stage1_intensity[slot], stage1_count[slot]);
    end
  end

  // Channel datapaths
  logic [CHANNEL_BITS-1:0] result [DATAPATHS];
  logic [1:0]              result_channel [DATAPATHS];
  logic                    result_valid [DATAPATHS];

  for (genvar datapath = 0; datapath < DATAPATHS; datapath++) begin : g_datapath
    logic [2:0]              channel_wide;
    logic [1:0]              channel;
    logic                    active;
    logic                    stage1_valid;
    logic                    stage2_valid;
    logic                    stage3_valid;
    logic                    stage4_valid;
    logic [1:0]              stage1_channel;
    logic [1:0]              stage2_channel;
    logic [1:0]              stage3_channel;
    logic [1:0]              stage4_channel;
    logic [CHANNEL_BITS-1:0] stage1_colour [SLOTS];
    logic [CHANNEL_BITS-1:0] stage2_colour [SLOTS];
    carry_save_t             stage3_product [SLOTS];
    logic [SCALE_SHIFT:0]    low;
    logic                    stage4_carry;
    logic [SCALED_BITS-1:0]  stage4_sum;
    logic [SCALED_BITS-1:0]  stage4_carries;
    logic [SCALED_BITS:0]    scaled_wide;
    logic [SCALED_BITS-1:0]  scaled;
    logic                    stage1_clk;
    logic                    stage2_clk;
    logic                    stage3_clk;
    logic                    stage4_clk;

    // At two datapaths the second pass has a single channel.
    assign channel_wide = 3'(pass_index) * 3'(DATAPATHS) + 3'(datapath);
    assign active = pass_any & (channel_wide < 3'(CHANNELS));
    assign channel = channel_wide[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        stage3_valid <= 1'b0;
        stage4_valid <= 1'b0;
      end else begin
        stage1_valid <= active;
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
        stage4_valid <= stage3_valid;
      end
    end

    // Stage gates, each opened by the valid of the stage ahead
    lpa_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    lpa_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    lpa_clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (stage2_valid),
      .test_enable (scan_en),
      .gated_clk   (stage3_clk)
    );

    lpa_clock_gate u_stage4_gate (
      .clk         (clk),
      .enable      (stage3_valid),
      .test_enable (scan_en),
      .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_channel <= channel;
    end

    always_ff @(posedge stage2_clk) begin
      stage2_channel <= stage1_channel;
    end

    always_ff @(posedge stage3_clk) begin
      stage3_channel <= stage2_channel;
    end

    always_ff @(posedge stage4_clk) begin
      stage4_channel <= stage3_channel;
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always_ff @(posedge stage1_clk) begin
        stage1_colour[slot] <= palette[source_class[slot]][channel];
      end

      always_ff @(posedge stage2_clk) begin
        stage2_colour[slot] <= stage1_colour[slot];
      end

      always_ff @(posedge stage3_clk) begin
        stage3_product[slot] <= product(stage2_weight[slot], stage2_colour[slot]);
      end
    end

    // Sum over both slots, then scale
    logic [TOTAL_BITS-1:0] row [4];
    logic [TOTAL_BITS-1:0] sum1;
    logic [TOTAL_BITS-1:0] carry1;
    logic [TOTAL_BITS-1:0] sum2;
    logic [TOTAL_BITS-1:0] carry2;

    assign row[0] = TOTAL_BITS'(stage3_product[0][PRODUCT_BITS-1:0]);
    assign row[1] = TOTAL_BITS'(stage3_product[0][2*PRODUCT_BITS-1:PRODUCT_BITS]);
    assign row[2] = TOTAL_BITS'(stage3_product[1][PRODUCT_BITS-1:0]);
    assign row[3] = TOTAL_BITS'(stage3_product[1][2*PRODUCT_BITS-1:PRODUCT_BITS]);
    assign sum1 = row[0] ^ row[1] ^ row[2];
    assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum2 = sum1 ^ carry1 ^ row[3];
    assign carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;

    // The carry-propagate add is split at the scale point: the low 19 bits only pass on their carry, and the
    // upper 21 bits are added in the next stage.
    assign low = {1'b0, sum2[SCALE_SHIFT-1:0]} + {1'b0, carry2[SCALE_SHIFT-1:0]};

    always_ff @(posedge stage4_clk) begin
      stage4_carry <= low[SCALE_SHIFT];
      stage4_sum <= sum2[TOTAL_BITS-1:SCALE_SHIFT];
      stage4_carries <= carry2[TOTAL_BITS-1:SCALE_SHIFT];
    end

    // The appended bits turn the incoming carry into the carry-in of a two-operand add.
    assign scaled_wide = {stage4_sum, 1'b1} + {stage4_carries, stage4_carry};
    assign scaled = SCALED_BITS'(scaled_wide >> 1);

    // Saturate at 65535
    assign result[datapath] = (scaled[SCALED_BITS-1:CHANNEL_BITS] != '0) ? '1 : scaled[CHANNEL_BITS-1:0];
    assign result_channel[datapath] = stage4_channel;
    assign result_valid[datapath] = stage4_valid;
  end

  // Output registers, one writer per channel and cycle
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pixel
    logic                    load;
    logic [CHANNEL_BITS-1:0] value;
    logic                    pixel_clk;
    logic [CHANNEL_BITS-1:0] pixel;

    always_comb begin
      load = 1'b0;
      value = result[0];
      for (int datapath = 0; datapath < DATAPATHS; datapath++) begin
        if (result_valid[datapath] && result_channel[datapath] == 2'(channel)) begin
          load = 1'b1;
          value = result[datapath];
        end
      end
    end

    lpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel <= value;
    end

    assign pix_data[channel*CHANNEL_BITS +: CHANNEL_BITS] = pixel;
  end

  assign busy = pass_any | stage1_last | stage2_last | stage3_last | stage4_last;

endmodule

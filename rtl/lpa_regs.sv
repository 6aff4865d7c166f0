// Control and status registers in the clk domain. Accesses arrive one at a
// time from the register bridge, which also holds their fields until the next
// access. The palette is kept here for read-back, and every palette write is
// passed on to the lanes' own copies one channel a cycle.
module lpa_regs
  import lpa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Accesses from the bridge
  input  logic                      access,
  input  logic                      write,
  input  logic [9:0]                addr,
  input  logic [31:0]               wdata,
  output logic [31:0]               rdata,

  // Palette copies in the lanes
  output logic                      pal_write,
  output logic [PAL_ADDR_BITS-1:0]  pal_addr,
  output logic [CHANNEL_BITS-1:0]   pal_data,

  // Drop pulses from the lanes, drain start from the sequencer
  input  logic [LANES-1:0]          lane_drop,
  input  logic                      lane_drain_start,

  // Status
  input  logic [2:0]                phase,
  input  logic                      idle,
  input  logic                      bist_pending,
  input  logic                      bist_running,
  input  logic                      bist_done,
  input  logic                      bist_fail,
  input  logic [LANES*MEMS-1:0]     bist_result,
  output logic                      bist_start
);

  localparam logic [9:0] CTRL_ADDR = 10'h000;
  localparam logic [9:0] STATUS_ADDR = 10'h001;
  localparam logic [9:0] BIST_RESULT_ADDR = 10'h002;

  logic                    ctrl_write;
  logic                    drop_clear;
  logic                    drops_hit;
  logic                    palette_hit;
  logic [3:0]              palette_class;
  logic                    rg_write;
  logic                    b_write;
  logic                    green_pending;
  logic [LANES-1:0]        drop;
  logic                    dropped;
  logic [31:0]             status;

  logic [CLASSES-1:0]      rg_enable;
  logic [CLASSES-1:0]      b_enable;
  logic [CLASSES-1:0]      rg_clk;
  logic [CLASSES-1:0]      b_clk;
  logic [31:0]             palette_rg [CLASSES];
  logic [15:0]             palette_b [CLASSES];

  logic [LANES-1:0]        count_enable;
  logic [LANES-1:0]        count_clk;
  logic [31:0]             drop_count [LANES];

  logic [31:0]             base_rdata;
  logic [31:0]             tile_rdata;

  // Decode
  assign ctrl_write = access & write & (addr == CTRL_ADDR);
  assign drop_clear = ctrl_write & wdata[1];
  assign drops_hit = (addr[9:2] == 8'h01);
  assign palette_hit = (addr[9:5] == 5'b00010);
  assign palette_class = addr[4:1];
  assign rg_write = access & write & palette_hit & !addr[0];
  assign b_write = access & write & palette_hit & addr[0];

  // BIST start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= ctrl_write & wdata[0];
    end
  end

  // Palette bank
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_palette
    assign rg_enable[class_index] = rg_write & (palette_class == class_index);
    assign b_enable[class_index] = b_write & (palette_class == class_index);

    lpa_clock_gate u_rg_gate (
      .clk         (clk),
      .enable      (rg_enable[class_index]),
      .test_enable (scan_en),
      .gated_clk   (rg_clk[class_index])
    );

    lpa_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_enable[class_index]),
      .test_enable (scan_en),
      .gated_clk   (b_clk[class_index])
    );

    logic [31:0] rg_value;
    logic [15:0] b_value;

    always_ff @(posedge rg_clk[class_index] or negedge rst_n) begin
      if (!rst_n) begin
        rg_value <= '0;
      end else begin
        rg_value <= wdata;
      end
    end

    always_ff @(posedge b_clk[class_index] or negedge rst_n) begin
      if (!rst_n) begin
        b_value <= '0;
      end else begin
        b_value <= wdata[15:0];
      end
    end

    assign palette_rg[class_index] = rg_value;
    assign palette_b[class_index] = b_value;
  end

  // Palette broadcast
  // A PAL_RG write sends red at once and green in the next cycle. The green
  // pass reads addr and wdata a cycle late, which is safe because the bridge
  // cannot start another access that soon.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pal_write <= 1'b0;
      pal_addr <= '0;
      pal_data <= '0;
      green_pending <= 1'b0;
    end else begin
      pal_write <= rg_write | b_write | green_pending;
      green_pending <= rg_write;
      if (green_pending) begin
        pal_addr <= {palette_class, 2'd1};
        pal_data <= wdata[31:16];
      end else if (rg_write) begin
        pal_addr <= {palette_class, 2'd0};
        pal_data <= wdata[15:0];
      end else if (b_write) begin
        pal_addr <= {palette_class, 2'd2};
        pal_data <= wdata[15:0];
      end
    end
  end

  // Drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      drop <= lane_drop;
    end
  end

  // A clear wins over a drop in the same cycle, and that drop is not counted.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_drops
    assign count_enable[lane] = drop_clear | (drop[lane] & !(&drop_count[lane]));

    lpa_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[lane])
    );

    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    // The high half steps on a registered all-ones flag of the low half, so
    // that no carry has to ripple through all 32 bits in one cycle.
    always_ff @(posedge count_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else if (drop_clear) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= (count_low == 16'hfffe);
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign drop_count[lane] = {count_high, count_low};
  end

  // Drop flag
  // It follows the counters: set by any counted drop, cleared with them, and
  // a clear wins over a drop in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= (dropped | (|drop)) & !drop_clear;
    end
  end

  // Tile drop counts
  lpa_tile_drops u_tile_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .drop        (drop),
    .drain_start (lane_drain_start),
    .addr        (addr),
    .rdata       (tile_rdata)
  );

  // Read back
  assign status = {19'd0, dropped, bist_fail, bist_done, bist_running, bist_pending, 3'd0, idle, 1'b0, phase};

  always_comb begin
    base_rdata = '0;
    if (palette_hit) begin
      if (addr[0]) begin
        base_rdata = {16'd0, palette_b[palette_class]};
      end else begin
        base_rdata = palette_rg[palette_class];
      end
    end else if (drops_hit) begin
      base_rdata = drop_count[addr[1:0]];
    end else if (addr == STATUS_ADDR) begin
      base_rdata = status;
    end else if (addr == BIST_RESULT_ADDR) begin
      base_rdata = {{(32 - LANES * MEMS){1'b0}}, bist_result};
    end
  end

  // The tile drop words are ORed onto the older multiplexer, which reads 0 at
  // their addresses, so that its gates stay as they were routed.
  assign rdata = base_rdata | tile_rdata;

endmodule

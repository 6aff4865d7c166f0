diff -ruN a/rtl/lpa_regs.sv b/rtl/lpa_regs.sv
--- a/rtl/lpa_regs.sv	2026-12-24 04:21:55.330760562 +0000
+++ b/rtl/lpa_regs.sv	2026-12-24 04:23:07.621718625 +0000
@@ -21,8 +21,9 @@
   output logic [PAL_ADDR_BITS-1:0]  pal_addr,
   output logic [CHANNEL_BITS-1:0]   pal_data,
 
-  // Drop pulses from the lanes
+  // Drop pulses from the lanes, drain start from the sequencer
   input  logic [LANES-1:0]          lane_drop,
+  input  logic                      lane_drain_start,
 
   // Status
   input  logic [2:0]                phase,
@@ -61,6 +62,9 @@
   logic [LANES-1:0]        count_clk;
   logic [31:0]             drop_count [LANES];
 
+  logic [31:0]             base_rdata;
+  logic [31:0]             tile_rdata;
+
   // Decode
   assign ctrl_write = access & write & (addr == CTRL_ADDR);
   assign drop_clear = ctrl_write & wdata[1];
@@ -194,24 +198,39 @@
     assign drop_count[lane] = {count_high, count_low};
   end
 
+  // Tile drop counts
+  lpa_tile_drops u_tile_drops (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .drop        (drop),
+    .drain_start (lane_drain_start),
+    .addr        (addr),
+    .rdata       (tile_rdata)
+  );
+
   // Read back
   assign status = {20'd0, bist_fail, bist_done, bist_running, bist_pending, 3'd0, idle, 1'b0, phase};
 
   always_comb begin
-    rdata = '0;
+    base_rdata = '0;
     if (palette_hit) begin
       if (addr[0]) begin
-        rdata = {16'd0, palette_b[palette_class]};
+        base_rdata = {16'd0, palette_b[palette_class]};
       end else begin
-        rdata = palette_rg[palette_class];
+        base_rdata = palette_rg[palette_class];
       end
     end else if (drops_hit) begin
-      rdata = drop_count[addr[1:0]];
+      base_rdata = drop_count[addr[1:0]];
     end else if (addr == STATUS_ADDR) begin
-      rdata = status;
+      base_rdata = status;
     end else if (addr == BIST_RESULT_ADDR) begin
-      rdata = {{(32 - LANES * MEMS){1'b0}}, bist_result};
+      base_rdata = {{(32 - LANES * MEMS){1'b0}}, bist_result};
     end
   end
 
+  // The tile drop words are ORed onto the older multiplexer, which reads 0 at
+  // their addresses, so that its gates stay as they were routed.
+  assign rdata = base_rdata | tile_rdata;
+
 endmodule
diff -ruN a/rtl/lpa_tile_drops.sv b/rtl/lpa_tile_drops.sv
--- a/rtl/lpa_tile_drops.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lpa_tile_drops.sv	2026-12-24 04:26:45.483662944 +0000
@@ -0,0 +1,105 @@
+// Drop counts of the last drained tile. Each lane counts the drops of the tile
+// in progress, and at every drain start the four counts are copied into held
+// registers together with a tile number, while the running counts restart from
+// 0. The held counts and the number are read back at word addresses 0x008 to
+// 0x00B, and the read term is 0 at every other address.
+module lpa_tile_drops
+  import lpa_pkg::*;
+(
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              scan_en,
+  input  logic [LANES-1:0]  drop,
+  input  logic              drain_start,
+  input  logic [9:0]        addr,
+  output logic [31:0]       rdata
+);
+
+  logic [15:0] held_count [LANES];
+  logic [15:0] tile_number;
+  logic        number_clk;
+
+  // Running and held counts
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    logic [15:0] running;
+    logic [15:0] held;
+    logic        running_enable;
+    logic        running_clk;
+    logic        held_clk;
+
+    assign running_enable = drain_start | (drop[lane] & !(&running));
+
+    lpa_clock_gate u_running_gate (
+      .clk         (clk),
+      .enable      (running_enable),
+      .test_enable (scan_en),
+      .gated_clk   (running_clk)
+    );
+
+    lpa_clock_gate u_held_gate (
+      .clk         (clk),
+      .enable      (drain_start),
+      .test_enable (scan_en),
+      .gated_clk   (held_clk)
+    );
+
+    always_ff @(posedge running_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        running <= '0;
+      end else if (drain_start) begin
+        running <= '0;
+      end else begin
+        running <= running + 16'd1;
+      end
+    end
+
+    always_ff @(posedge held_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        held <= '0;
+      end else begin
+        held <= running;
+      end
+    end
+
+    assign held_count[lane] = held;
+  end
+
+  // Tile number
+  lpa_clock_gate u_number_gate (
+    .clk         (clk),
+    .enable      (drain_start),
+    .test_enable (scan_en),
+    .gated_clk   (number_clk)
+  );
+
+  always_ff @(posedge number_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_number <= '0;
+    end else begin
+      tile_number <= tile_number + 16'd1;
+    end
+  end
+
+  // Read term
+  assign rdata = (addr[9:2] == 8'h02) ? {tile_number, held_count[addr[1:0]]} : '0;
+
+  // Drop check
+  // A drop in the cycle of a drain start would be cleared with the running
+  // count and lost, which the lanes' tile_done rules out. The check is armed
+  // by the first reset, because a simulation can start from random values.
+  // Nothing else reads the flag, so synthesis leaves it out.
+  logic check_armed;
+
+  initial begin
+    check_armed = 1'b0;
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_armed <= 1'b1;
+    end else if (check_armed) begin
+      drop_outside_drain_start: assert (!(drain_start && (|drop)));
+    end
+  end
+
+endmodule
diff -ruN a/rtl/lpa_top.sv b/rtl/lpa_top.sv
--- a/rtl/lpa_top.sv	2026-12-24 04:21:55.331114385 +0000
+++ b/rtl/lpa_top.sv	2026-12-24 04:23:07.621994391 +0000
@@ -607,6 +607,7 @@
     .pal_addr     (pal_addr),
     .pal_data     (pal_data),
     .lane_drop    (lane_drop),
+    .lane_drain_start (lane_drain_start),
     .phase        (phase),
     .idle         (sequencer_idle),
     .bist_pending (bist_request),

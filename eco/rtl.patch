--- a/rtl/lpa_regs.sv
+++ b/rtl/lpa_regs.sv
@@ -49,6 +49,7 @@
   logic                    b_write;
   logic                    green_pending;
   logic [LANES-1:0]        drop;
+  logic                    dropped;
   logic [31:0]             status;
 
   logic [CLASSES-1:0]      rg_enable;
@@ -198,6 +199,17 @@
     assign drop_count[lane] = {count_high, count_low};
   end
 
+  // Drop flag
+  // It follows the counters: set by any counted drop, cleared with them, and
+  // a clear wins over a drop in the same cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= (dropped | (|drop)) & !drop_clear;
+    end
+  end
+
   // Tile drop counts
   lpa_tile_drops u_tile_drops (
     .clk         (clk),
@@ -210,7 +222,7 @@
   );
 
   // Read back
-  assign status = {20'd0, bist_fail, bist_done, bist_running, bist_pending, 3'd0, idle, 1'b0, phase};
+  assign status = {19'd0, dropped, bist_fail, bist_done, bist_running, bist_pending, 3'd0, idle, 1'b0, phase};
 
   always_comb begin
     base_rdata = '0;

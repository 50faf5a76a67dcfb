--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -204,12 +204,8 @@
 
     // The clear is registered at the copy edge, because the reset of this side is asserted
     // asynchronously and must not reach the counters through logic.
-    always @(posedge clk_core) begin
-        if (!core_ring_rst_n) begin
-            clear_counts <= 1'b0;
-        end else begin
-            clear_counts <= copy & config_hold[CONFIG_BITS-1];
-        end
+    always @(*) begin
+        clear_counts = core_ring_rst_n & copy & config_hold[CONFIG_BITS-1];
     end
 
     always @(posedge clk_core) begin

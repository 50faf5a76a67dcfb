--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -204,11 +204,15 @@
 
     // The clear is registered at the copy edge, because the reset of this side is asserted
     // asynchronously and must not reach the counters through logic.
+    reg clear_early;
+
     always @(posedge clk_core) begin
         if (!core_ring_rst_n) begin
+            clear_early <= 1'b0;
             clear_counts <= 1'b0;
         end else begin
-            clear_counts <= copy & config_hold[CONFIG_BITS-1];
+            clear_early <= copy & config_hold[CONFIG_BITS-1];
+            clear_counts <= clear_early;
         end
     end
 

--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -208,7 +208,7 @@
         if (!core_ring_rst_n) begin
             clear_counts <= 1'b0;
         end else begin
-            clear_counts <= copy & config_hold[CONFIG_BITS-1];
+            clear_counts <= copy & config_hold[CONFIG_BITS-2];
         end
     end
 

--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -205,11 +205,7 @@
     // The clear is registered at the copy edge, because the reset of this side is asserted
     // asynchronously and must not reach the counters through logic.
     always @(posedge clk_core) begin
-        if (!core_ring_rst_n) begin
-            clear_counts <= 1'b0;
-        end else begin
-            clear_counts <= copy & config_hold[CONFIG_BITS-1];
-        end
+        clear_counts <= copy & config_hold[CONFIG_BITS-1];
     end
 
     always @(posedge clk_core) begin

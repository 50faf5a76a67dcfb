--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -157,7 +157,7 @@
 
     always @(posedge clk_ring) begin
         if (round_done) begin
-            config_hold <= {ring_clear, ring_enable, ring_frame_limit, ring_stop_mask, ring_vc_mask};
+            config_hold <= {1'b0, ring_enable, ring_frame_limit, ring_stop_mask, ring_vc_mask};
         end
     end
 

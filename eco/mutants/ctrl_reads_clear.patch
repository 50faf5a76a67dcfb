--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -94,7 +94,7 @@
     always @(*) begin
         case (rd_addr)
             ADDR_ID: rd_data = ID_VALUE;
-            ADDR_CTRL: rd_data = {31'd0, ring_enable};
+            ADDR_CTRL: rd_data = {30'd0, ring_clear, ring_enable};
             ADDR_FRAME: rd_data = {23'd0, ring_frame_words};
             ADDR_STOP_MASK: rd_data = {24'd0, ring_stop_mask};
             ADDR_VC_MASK: rd_data = {24'd0, ring_vc_mask};

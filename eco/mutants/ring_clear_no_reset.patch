--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -133,9 +133,7 @@
     reg ring_clear;
 
     always @(posedge clk_ring) begin
-        if (!ring_rst_n) begin
-            ring_clear <= 1'b0;
-        end else if (wr_en && wr_addr == ADDR_CTRL && wr_data[1]) begin
+        if (wr_en && wr_addr == ADDR_CTRL && wr_data[1]) begin
             ring_clear <= 1'b1;
         end else if (round_done) begin
             ring_clear <= 1'b0;

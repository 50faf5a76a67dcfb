--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -135,7 +135,7 @@
     always @(posedge clk_ring) begin
         if (!ring_rst_n) begin
             ring_clear <= 1'b0;
-        end else if (wr_en && wr_addr == ADDR_CTRL && wr_data[1]) begin
+        end else if (wr_en && wr_addr == ADDR_CTRL && wr_data[0]) begin
             ring_clear <= 1'b1;
         end else if (round_done) begin
             ring_clear <= 1'b0;

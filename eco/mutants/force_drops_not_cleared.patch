--- a/rtl/soe_force_rx.v
+++ b/rtl/soe_force_rx.v
@@ -173,8 +173,6 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             force_drops <= 16'd0;
-        end else if (clear_counts) begin
-            force_drops <= 16'd0;
         end else if (table_drop && force_drops != 16'hffff) begin
             force_drops <= force_drops + 16'd1;
         end

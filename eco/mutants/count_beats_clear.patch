--- a/rtl/soe_ingress.v
+++ b/rtl/soe_ingress.v
@@ -103,10 +103,10 @@
         end else begin
             check_pending <= take & ~frame_start;
             stamp_bad <= check_pending & (stamp_same | stamp_step[31]);
-            if (clear_counts) begin
-                stamp_errors <= 16'd0;
-            end else if (stamp_bad && stamp_errors != 16'hffff) begin
+            if (stamp_bad && stamp_errors != 16'hffff) begin
                 stamp_errors <= stamp_errors + 16'd1;
+            end else if (clear_counts) begin
+                stamp_errors <= 16'd0;
             end
         end
     end

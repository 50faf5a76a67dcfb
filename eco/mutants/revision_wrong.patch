--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -35,7 +35,7 @@
     localparam ADDR_FORCE_DROPS = 8'h13;
 
     localparam [31:0] ID_VALUE = {24'h50E001, LANES[7:0]};
-    localparam [31:0] REVISION = 32'd1;
+    localparam [31:0] REVISION = 32'd2;
 
     localparam CONFIG_BITS = 27;
     localparam STATUS_BITS = 90;

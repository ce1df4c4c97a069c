--- a/rtl/l2c_regs.sv
+++ b/rtl/l2c_regs.sv
@@ -54,3 +54,3 @@
   localparam logic [7:0] INFO_ID = 8'h4c;
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
 

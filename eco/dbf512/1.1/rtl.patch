--- a/rtl/dbf512.sv
+++ b/rtl/dbf512.sv
@@ -614,7 +614,7 @@
   );
 
   dbf_regs #(
-    .BLOCK_ID   (32'hD5120001),
+    .BLOCK_ID   (32'hD5120101),
     .FLAG_EXACT (1'b1)
   ) u_regs (
     .clk              (fabric_clk),

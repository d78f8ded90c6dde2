--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -36,9 +36,9 @@
   localparam logic [9:0] ADDRESS_RESEEDS    = 10'h00E;
   localparam logic [9:0] ADDRESS_DETECTIONS = 10'h00F;
 
-  // release 1.4: bits 15:8 count the metal revisions on the base layers of
-  // release 1.3, bits 7:0 the base-layer revision
-  localparam logic [31:0] BLOCK_ID = 32'h0DBF0101;
+  // bits 15:8 count the metal revisions on the base layers of release 1.3,
+  // bits 7:0 the base-layer revision
+  localparam logic [31:0] BLOCK_ID = 32'h0DBF0201;
 
   // defaults, packed as the configuration set
   localparam logic [88:0] DEFAULT_SET = {8'd255, 8'd0, 8'd255, 8'd0, 16'd128, 19'd4096, 15'd64, 3'd1, 4'd6};
@@ -123,7 +123,7 @@
   always_comb begin
     case (read_address)
       ADDRESS_ID:         read_data = BLOCK_ID;
-      ADDRESS_STATUS:     read_data = {29'd0, replaced_next, status_busy, status_pending};
+      ADDRESS_STATUS:     read_data = {29'd0, replaced_next, status_busy, status_pending | commit};
       ADDRESS_GAIN:       read_data = gain_next;
       ADDRESS_LOOP:       read_data = loop_next;
       ADDRESS_RESEED:     read_data = reseed_next;

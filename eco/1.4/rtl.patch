--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -36,7 +36,9 @@
   localparam logic [9:0] ADDRESS_RESEEDS    = 10'h00E;
   localparam logic [9:0] ADDRESS_DETECTIONS = 10'h00F;
 
-  localparam logic [31:0] BLOCK_ID = 32'h0DBF0001;
+  // release 1.4: bits 15:8 count the metal revisions on the base layers of
+  // release 1.3, bits 7:0 the base-layer revision
+  localparam logic [31:0] BLOCK_ID = 32'h0DBF0101;
 
   // defaults, packed as the configuration set
   localparam logic [88:0] DEFAULT_SET = {8'd255, 8'd0, 8'd255, 8'd0, 16'd128, 19'd4096, 15'd64, 3'd1, 4'd6};
@@ -58,6 +60,12 @@
 
   logic        commit_clk;
 
+  // release 1.4: sticky flag, a commit replaced a pending set
+  logic        commit_replaced;
+  logic        replaced_set;
+  logic        replaced_clear;
+  logic        replaced_next;
+
   // merge the written lanes into a register word
   function automatic logic [31:0] merge(
     input logic [31:0] current,
@@ -115,7 +123,7 @@
   always_comb begin
     case (read_address)
       ADDRESS_ID:         read_data = BLOCK_ID;
-      ADDRESS_STATUS:     read_data = {30'd0, status_busy, status_pending};
+      ADDRESS_STATUS:     read_data = {29'd0, replaced_next, status_busy, status_pending};
       ADDRESS_GAIN:       read_data = gain_next;
       ADDRESS_LOOP:       read_data = loop_next;
       ADDRESS_RESEED:     read_data = reseed_next;
@@ -133,6 +141,20 @@
   // commit copies the registers into the committed set
   assign commit = write_enable & (write_address == ADDRESS_COMMIT) & write_strobe[0] & write_data[0];
 
+  // release 1.4: a commit that finds a set pending sets the flag, and
+  // writing 1 to STATUS bit 2 clears it
+  assign replaced_set = commit & status_pending;
+  assign replaced_clear = write_enable & (write_address == ADDRESS_STATUS) & write_strobe[0] & write_data[2];
+  assign replaced_next = replaced_set | (commit_replaced & !replaced_clear);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      commit_replaced <= 1'b0;
+    end else begin
+      commit_replaced <= replaced_next;
+    end
+  end
+
   clock_gate u_commit_gate (
     .clk         (clk),
     .enable      (commit),

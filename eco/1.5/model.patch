--- a/tb/dbf_model.sv
+++ b/tb/dbf_model.sv
@@ -773,7 +773,7 @@
   endclass
 
   // Fabric-side registers and timing, in fabric cycles
-  localparam bit [31:0] BLOCK_ID = 32'h0DBF_0101;
+  localparam bit [31:0] BLOCK_ID = 32'h0DBF_0201;
   localparam int SETTLE_CYCLES = 4;
 
   // A second load needs the acknowledge to rise and fall through the fabric side's two-stage
@@ -924,11 +924,19 @@
     endfunction
 
     // Learn from bit 0 of a STATUS read whose address phase was the last cycle stepped
-    // Bit 0 clear with no COMMIT in that cycle leaves nothing pending, whichever cycle it shows.
+    // Bit 0 clear means nothing was pending in that cycle. A read that shows it clear after a COMMIT
+    // breaks the rule below, so the path learns nothing from it.
     function void observe_status(bit [31:0] seen);
       if (!seen[0] && !last_commit && pending == FACT_UNKNOWN) pending = FACT_NO;
     endfunction
 
+    // Check bit 0 of the same read, which a COMMIT whose data phase is its address phase sets
+    function string check_pending(bit [31:0] seen);
+      if (last_commit && !seen[0])
+        return $sformatf("STATUS reads 0x%08h in the transfer after a COMMIT, bit 0 (pending) expected 1", seen);
+      return "";
+    endfunction
+
     // Check bit 2 of the same read
     function string check_status(bit [31:0] seen);
       if (seen[31:3] != 0) return $sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", seen);

--- a/tb/dbf512_model.sv
+++ b/tb/dbf512_model.sv
@@ -6,7 +6,7 @@
   localparam int BEAMS = 512;
   localparam int STATE_INDICES = 2 * BEAMS;
   localparam int DISCARDS_LIMIT = 'hFFFF;
-  localparam bit [31:0] BLOCK_ID = 32'hD512_0001;
+  localparam bit [31:0] BLOCK_ID = 32'hD512_0101;
 
   function automatic int state_index(int swath, int beam);
     return swath * BEAMS + beam;
@@ -373,6 +373,14 @@
       if (!seen[0] && !last_commit && pending == FACT_UNKNOWN) pending = FACT_NO;
     endfunction
 
+    // Check bit 0 of the same read
+    // A COMMIT whose data phase is the read's address phase sets it, whatever stood there before.
+    function string check_pending(bit [31:0] seen);
+      if (last_commit && !seen[0])
+        return $sformatf("STATUS reads 0x%08h with a COMMIT in its address phase, bit 0 (pending) expected 1", seen);
+      return "";
+    endfunction
+
     // Check bit 2 of the same read
     function string check_status(bit [31:0] seen);
       if (seen[31:3] != 0) return $sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", seen);

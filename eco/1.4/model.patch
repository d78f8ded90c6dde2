--- a/tb/dbf_model.sv
+++ b/tb/dbf_model.sv
@@ -772,4 +772,176 @@
     endfunction
   endclass
 
+  // Fabric-side registers and timing, in fabric cycles
+  localparam bit [31:0] BLOCK_ID = 32'h0DBF_0101;
+  localparam int SETTLE_CYCLES = 4;
+
+  // A second load needs the acknowledge to rise and fall through the fabric side's two-stage
+  // synchroniser, so no load follows a load within four cycles.
+  localparam int LOAD_BUSY_CYCLES = 4;
+
+  // A fabric reset drops the request, and the acknowledge is low and synchronised well within this
+  localparam int ACK_CLEAR_CYCLES = 8;
+
+  // A transfer is taken to be over this long after its load. STATUS is non-zero for about ten
+  // cycles, so the margin is wide.
+  localparam int TRANSFER_CYCLES = 100;
+
+  // Three-valued knowledge of a condition
+  typedef enum bit [1:0] {FACT_NO, FACT_YES, FACT_UNKNOWN} fact_t;
+
+  function automatic fact_t fact_and(fact_t a, fact_t b);
+    if (a == FACT_NO || b == FACT_NO) return FACT_NO;
+    if (a == FACT_YES && b == FACT_YES) return FACT_YES;
+    return FACT_UNKNOWN;
+  endfunction
+
+  function automatic fact_t fact_not(fact_t a);
+    if (a == FACT_UNKNOWN) return FACT_UNKNOWN;
+    return a == FACT_YES ? FACT_NO : FACT_YES;
+  endfunction
+
+  function automatic string fact_text(fact_t a);
+    return a == FACT_YES ? "1" : (a == FACT_NO ? "0" : "unknown");
+  endfunction
+
+  // Commit path and commit replaced flag (STATUS bit 2)
+  // The bench steps this at every rising fabric edge, with the writes whose data phase ends there.
+  // Loads are timed in two cases only: in the cycle after a commit that finds the handshake idle,
+  // and in the fifth cycle after a fabric reset. Elsewhere the flag may become unknown after a
+  // commit, and the next STATUS read then settles it.
+  class commit_path;
+    fact_t replaced;
+    fact_t pending;
+    int busy_left;
+    int quiet_left;
+    int settle_left;
+    bit in_reset;
+    bit resend_possible;
+    longint cycle;
+    bit commit_seen;
+    bit clear_seen;
+    bit last_commit;
+    int unknown_reads;
+
+    function new();
+      replaced = FACT_NO;
+      pending = FACT_YES;
+      busy_left = 0;
+      quiet_left = 0;
+      settle_left = SETTLE_CYCLES;
+      in_reset = 1;
+      resend_possible = 1;
+      cycle = 0;
+      commit_seen = 0;
+      clear_seen = 0;
+      last_commit = 0;
+      unknown_reads = 0;
+    endfunction
+
+    // Handshake idle in the coming cycle
+    function fact_t idle();
+      if (in_reset || settle_left > 0 || busy_left > 0) return FACT_NO;
+      if (quiet_left > 0 || resend_possible) return FACT_UNKNOWN;
+      return FACT_YES;
+    endfunction
+
+    // Writes of the coming cycle
+    function void commit_write();
+      commit_seen = 1;
+    endfunction
+
+    function void status_write(bit [31:0] data, bit [3:0] lanes);
+      if (lanes[0] && data[2]) clear_seen = 1;
+    endfunction
+
+    // Resend after a beam reset, at a time the bench cannot tell
+    function void beam_reset();
+      resend_possible = 1;
+    endfunction
+
+    // The resend is over when in_ready rises, but its acknowledge may still be falling
+    function void beam_ready();
+      resend_possible = 0;
+      if (quiet_left < TRANSFER_CYCLES) quiet_left = TRANSFER_CYCLES;
+      if (pending != FACT_NO) quiet_left += 1 + TRANSFER_CYCLES;
+    endfunction
+
+    // Advance by one fabric cycle
+    function void step(bit reset_low);
+      fact_t ready, load, found;
+      bit untimed;
+      if (reset_low) begin
+        if (!in_reset && quiet_left > ACK_CLEAR_CYCLES) quiet_left = ACK_CLEAR_CYCLES;
+        if (quiet_left > 0) quiet_left--;
+        in_reset = 1;
+        replaced = FACT_NO;
+        pending = FACT_YES;
+        busy_left = 0;
+        settle_left = SETTLE_CYCLES;
+        cycle = 0;
+        commit_seen = 0;
+        clear_seen = 0;
+        last_commit = 0;
+        return;
+      end
+
+      // Defaults not timed after a short reset
+      if (in_reset && quiet_left > SETTLE_CYCLES) quiet_left += 1 + TRANSFER_CYCLES;
+      in_reset = 0;
+      cycle++;
+      ready = idle();
+
+      // A set still unknown once the handshake is surely idle was loaded earlier
+      if (ready == FACT_YES && pending == FACT_UNKNOWN) pending = FACT_NO;
+
+      // Set by a commit that finds a set pending, also in the cycle that loads it
+      found = commit_seen ? pending : FACT_NO;
+      if (found == FACT_YES) replaced = FACT_YES;
+      else if (found == FACT_UNKNOWN && replaced == FACT_NO) replaced = FACT_UNKNOWN;
+      if (clear_seen) replaced = FACT_NO;
+
+      // Load when idle
+      load = fact_and(pending, ready);
+      untimed = commit_seen && (pending == FACT_UNKNOWN || (pending == FACT_NO && ready != FACT_YES) ||
+                                (pending == FACT_YES && ready == FACT_YES));
+      if (commit_seen) pending = FACT_YES;
+      else if (ready == FACT_YES) pending = FACT_NO;
+      else if (ready == FACT_UNKNOWN && pending == FACT_YES) pending = FACT_UNKNOWN;
+      if (settle_left > 0) settle_left--;
+      if (busy_left > 0) busy_left--;
+      if (quiet_left > 0) quiet_left--;
+      if (load == FACT_YES) begin
+        busy_left = LOAD_BUSY_CYCLES;
+        quiet_left = TRANSFER_CYCLES;
+      end
+
+      // An untimed set leaves once the transfer ahead of it is over
+      if (untimed) quiet_left += 1 + TRANSFER_CYCLES;
+      last_commit = commit_seen;
+      commit_seen = 0;
+      clear_seen = 0;
+    endfunction
+
+    // Learn from bit 0 of a STATUS read whose address phase was the last cycle stepped
+    // Bit 0 clear with no COMMIT in that cycle leaves nothing pending, whichever cycle it shows.
+    function void observe_status(bit [31:0] seen);
+      if (!seen[0] && !last_commit && pending == FACT_UNKNOWN) pending = FACT_NO;
+    endfunction
+
+    // Check bit 2 of the same read
+    function string check_status(bit [31:0] seen);
+      if (seen[31:3] != 0) return $sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", seen);
+      if (replaced == FACT_UNKNOWN) begin
+        unknown_reads++;
+        replaced = seen[2] ? FACT_YES : FACT_NO;
+        return "";
+      end
+      if (seen[2] != (replaced == FACT_YES))
+        return $sformatf("STATUS reads 0x%08h in cycle %0d after the fabric reset release, bit 2 (commit replaced) expected %s",
+                         seen, cycle, fact_text(replaced));
+      return "";
+    endfunction
+  endclass
+
 endpackage

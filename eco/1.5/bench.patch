--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -626,6 +626,10 @@
     fabric_side.observe_status(op.data);
     if (op.expect_pending >= 0 && op.data[0] !== op.expect_pending[0])
       fail($sformatf("%sSTATUS reads 0x%08h, bit 0 (pending) expected %0d", prefix, op.data, op.expect_pending));
+    if (op.expect_pending < 0) begin
+      message = fabric_side.check_pending(op.data);
+      if (message != "") fail({prefix, message});
+    end
     if (op.expect_replaced < 0) begin
       message = fabric_side.check_status(op.data);
       if (message != "") fail({prefix, message});
@@ -2249,6 +2253,101 @@
     wait_commit_done();
   endtask
 
+  // Wait for the detection of one segment and return its word
+  task automatic wait_detection(int swath, int beam, int segment, output bit [63:0] word, output bit seen);
+    int waited = 0;
+    word = 0;
+    seen = 0;
+    while (!seen && waited <= 20000) begin
+      @(posedge beam_clk);
+      waited++;
+      if (last_det_taken && last_det_bundle[49] == swath[0] && last_det_bundle[48:41] == beam[7:0] &&
+          last_det_bundle[40:33] == segment[7:0]) begin
+        word = last_det_bundle;
+        seen = 1;
+      end
+    end
+    if (!seen) fail($sformatf("no detection of swath %0d beam %0d segment %0d within %0d beam cycles",
+                              swath, beam, segment, waited));
+  endtask
+
+  // Offer one segment on swath 0 and check whether its crossing was found
+  task automatic offer_crossing(bit [47:0] pairs [PAIRS], int beam, int segment, bit expect_found, string what);
+    bit [63:0] word;
+    bit seen;
+    queue_pairs(pairs, 0, beam, segment);
+    wait_detection(0, beam, segment, word, seen);
+    wait_drained();
+    if (!seen) return;
+    if (word[63] !== expect_found)
+      fail($sformatf("commit_status: %s, swath 0 beam %0d segment %0d gives found = %0d, expected %0d (%s)",
+                     what, beam, segment, word[63], expect_found, model.detection_text(word)));
+    else note($sformatf("commit_status: %s, found = %0d as expected", what, word[63]));
+  endtask
+
+  // Write the swath 0 gate and COMMIT back to back, read STATUS in the next transfer, then poll
+  task automatic commit_gate(bit [15:0] gate, string what);
+    ahb_op_t ops [$];
+    bit [31:0] status;
+    int polls = 1;
+    wait_fabric_quiet();
+    ops.push_back(ahb_op(1, REG_SWATH0_GATE, {16'd0, gate}));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read({"commit_status: ", what, ", read in the transfer after the COMMIT"}, 0, 1));
+    ahb_run(ops);
+    status = ops[2].data;
+
+    // Handshake idle in the read's address phase, so bit 1 is still clear
+    if (status[1] !== 1'b0)
+      fail($sformatf("commit_status: %s, STATUS reads 0x%08h in the transfer after the COMMIT, bit 1 expected 0",
+                     what, status));
+    note($sformatf("commit_status: %s, STATUS reads 0x%08h in the transfer after the COMMIT", what, status));
+
+    // Poll until STATUS reads 0
+    while (status != 0 && polls < 300) begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end
+    if (status != 0) fail($sformatf("commit_status: %s, STATUS still reads 0x%08h after %0d reads", what, status, polls));
+    active_sets = active_sets[$:$];
+    note($sformatf("commit_status: %s, STATUS reads 0 at read %0d, active set %s", what, polls,
+                   config_text(active_sets[0])));
+  endtask
+
+  // Read STATUS right after a COMMIT, and check the set of the next segment
+  task automatic test_commit_status();
+    bit [31:0] value;
+    bit [47:0] pairs [PAIRS];
+    real level [PAIRS];
+    real psi [PAIRS];
+    start_up();
+
+    note("commit_status: block identifier");
+    reg_read(REG_ID, value);
+    if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, BLOCK_ID));
+    else note($sformatf("commit_status: ID reads 0x%08h, metal revision %0d, base-layer revision %0d",
+                        value, value[15:8], value[7:0]));
+
+    // Build a segment whose detector phase crosses zero near pair 120
+    for (int k = 0; k < PAIRS; k++) begin
+      level[k] = 1500.0;
+      psi[k] = k < 120 ? -0.05 : 0.05;
+    end
+    make_pairs(level, psi, 0.0023, 0.1, pairs);
+
+    // Segments 1, 3 and 5 have no predecessor, so each is processed alike but for the set
+    note("commit_status: the segment with the default gate of swath 0");
+    offer_crossing(pairs, 9, 1, 1, "default gate");
+
+    note("commit_status: gate of swath 0 closed (first 255, last 0), STATUS read right after the COMMIT");
+    commit_gate(16'h00FF, "gate closed");
+    offer_crossing(pairs, 9, 3, 0, "gate closed");
+
+    note("commit_status: gate of swath 0 restored (first 0, last 255), STATUS read right after the COMMIT");
+    commit_gate(16'hFF00, "gate restored");
+    offer_crossing(pairs, 9, 5, 1, "gate restored");
+  endtask
+
   function automatic void split_tests(string text, ref string names [$]);
     int start = 0;
     for (int i = 0; i <= text.len(); i++)
@@ -2303,6 +2402,7 @@
         "discards": test_discards();
         "wrap": test_wrap();
         "replaced": test_replaced();
+        "commit_status": test_commit_status();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();

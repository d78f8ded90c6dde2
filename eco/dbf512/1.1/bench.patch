--- a/tb/dbf512_tb.sv
+++ b/tb/dbf512_tb.sv
@@ -652,6 +652,10 @@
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
@@ -2308,10 +2312,10 @@
       note($sformatf("flag_reset: fabric reset, COMMIT in cycle %0d after the release, data phase in cycle %0d%s",
                      issue, data_cycle, data_cycle == SETTLE_CYCLES + 1 ? " (load cycle)" : ""));
       ops.delete();
-      // A read shows bit 0 of its address or its data phase, so the read in the load cycle is left open
+      // A read shows bit 0 as it stands in its address phase, still 1 in the load cycle
       for (int cycle = 1; cycle < issue; cycle++)
         ops.push_back(status_read($sformatf("read in cycle %0d after the fabric reset release", cycle), 0,
-                                  cycle < SETTLE_CYCLES + 1 ? 1 : -1));
+                                  cycle <= SETTLE_CYCLES + 1 ? 1 : -1));
       ops.push_back(ahb_op(1, REG_COMMIT, 1));
       ops.push_back(status_read($sformatf("COMMIT with its data phase in cycle %0d after the fabric reset release", data_cycle),
                                 expected[issue - 1]));
@@ -2365,6 +2369,91 @@
     queue_beams('{1, 257}, 3, 1);
   endtask
 
+  // Make a segment whose A times conjugate B phase crosses zero between pairs 119 and 120
+  function automatic void gate_segment(output bit [47:0] pairs [PAIRS]);
+    real level [PAIRS];
+    real psi [PAIRS];
+    for (int k = 0; k < PAIRS; k++) begin
+      level[k] = 1500.0;
+      psi[k] = k < 120 ? -0.05 : 0.05;
+    end
+    make_pairs(level, psi, 0.0021, 0.3, pairs);
+  endfunction
+
+  // Offer the segment on swath 0 at once and check whether its crossing was found
+  task automatic check_gate(int beam, int segment, bit found, string set_name);
+    bit [47:0] pairs [PAIRS];
+    int key = segment_key(0, beam, segment);
+    gate_segment(pairs);
+    queue_pairs(pairs, 0, beam, segment);
+    wait_drained();
+    if (!observed_detections.exists(key))
+      fail($sformatf("commit_status: the detection of %s does not match the %s", tag_of(0, beam, segment), set_name));
+    else if (observed_detections[key][63] !== found)
+      fail($sformatf("commit_status: %s gives found %0d, the %s gives %0d", tag_of(0, beam, segment),
+                     observed_detections[key][63], set_name, found));
+    else note($sformatf("commit_status: %s gives found %0d with the %s", tag_of(0, beam, segment), found, set_name));
+  endtask
+
+  // Write the swath 0 gate and COMMIT it, then poll STATUS from the very next transfer until it reads 0
+  task automatic commit_gate(bit [31:0] gate);
+    ahb_op_t ops [$];
+    bit [31:0] status;
+    int polls = 1;
+    wait_fabric_quiet();
+    check_register(REG_STATUS, "commit_status: STATUS before the COMMIT", 1);
+
+    // Write, commit and read back to back
+    ops.push_back(ahb_op(1, REG_SWATH0_GATE, gate));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("commit_status: read in the transfer after the COMMIT", 0, 1));
+    ahb_run(ops);
+    status = ops[2].data;
+    if (status[1] !== 1'b0)
+      fail($sformatf("commit_status: STATUS reads 0x%08h in the transfer after the COMMIT, bit 1 expected 0 %s",
+                     status, "with the handshake idle in its address phase"));
+    note($sformatf("commit_status: STATUS reads 0x%08h in the transfer after the COMMIT", status));
+
+    // Poll as software does, counting that first read
+    while (status !== 32'h0) begin
+      if (polls >= 300) begin
+        fail($sformatf("commit_status: STATUS still reads 0x%08h after %0d polls", status, polls));
+        break;
+      end
+      reg_read(REG_STATUS, status);
+      polls++;
+    end
+    note($sformatf("commit_status: STATUS reads 0 at poll %0d", polls));
+    if (active_sets.size() > 1) active_sets = active_sets[$:$];
+
+    // Let the read's data phase end before the first pair is offered
+    @(posedge fabric_clk);
+  endtask
+
+  // Read STATUS right after a COMMIT and use the set once STATUS reads 0
+  // A gate that holds no segment turns the crossing's detection off, and the default gate turns it
+  // back on, so a set that never reaches the beam domain fails one of the two.
+  task automatic test_commit_status();
+    bit [31:0] value;
+    start_up();
+
+    note("commit_status: block identifier");
+    reg_read(REG_ID, value);
+    if (value !== BLOCK_ID) fail($sformatf("commit_status: ID reads 0x%08h, expected 0x%08h", value, BLOCK_ID));
+    else note($sformatf("commit_status: ID reads 0x%08h", value));
+
+    note("commit_status: crossing found with the default gates");
+    check_gate(9, 1, 1, "default set");
+
+    note("commit_status: swath 0 gate from segment 255 to 0, STATUS read in the transfer after the COMMIT");
+    commit_gate(32'h0000_00FF);
+    check_gate(9, 3, 0, "set without a gated segment");
+
+    note("commit_status: swath 0 gate restored to segments 0 to 255");
+    commit_gate(32'h0000_FF00);
+    check_gate(9, 5, 1, "restored set");
+  endtask
+
   // Make a segment whose crossing to the next one lies between its pair 255 and the next pair 0
   // The sign of the interferometric phase alternates from segment to segment, so no crossing lies inside one.
   function automatic void boundary_segment(real start, real rate, int round, output bit [47:0] pairs [PAIRS]);
@@ -2673,6 +2762,7 @@
         "discards": test_discards();
         "replaced": test_replaced();
         "flag_reset": test_flag_reset();
+        "commit_status": test_commit_status();
         "id": test_id();
         "beams": test_beams();
         "banks": test_banks();

--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -297,6 +297,7 @@
         beam_rst_n = 0;
         beam_assert_cycle = beam_cycle;
         model.reset();
+        fabric_side.beam_reset();
         entering_discard = 0;
         beam_up = 0;
         note("beam reset asserted");
@@ -331,6 +332,7 @@
           fail($sformatf("in_ready rose %0d cycles after beam reset release, inside the clear sweep", since));
         beam_up = 1;
         beam_up_cycle = beam_cycle;
+        fabric_side.beam_ready();
         note($sformatf("in_ready rose %0d cycles after beam reset release", since));
       end else if (fabric_is_up && !ready_late_reported && beam_cycle - (beam_release_cycle > fabric_release_cycle ? beam_release_cycle : fabric_release_cycle) > READY_DEADLINE) begin
         fail($sformatf("in_ready still 0 %0d cycles after beam reset release with a configuration available", since));
@@ -454,11 +456,15 @@
     bit select;
     bit ready;
     bit taken;
+    int expect_replaced;
+    int expect_pending;
+    string label;
   } ahb_op_t;
 
   bit [31:0] shadow [16];
   int fabric_reset_cycles = 0;
   bit fabric_checks_on = 0;
+  commit_path fabric_side = new();
 
   function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 2);
     ahb_op_t op;
@@ -470,6 +476,18 @@
     op.select = 1;
     op.ready = 1;
     op.taken = 0;
+    op.expect_replaced = -1;
+    op.expect_pending = -1;
+    op.label = "";
+    return op;
+  endfunction
+
+  // Read STATUS, optionally expecting bit 2 (commit replaced) and bit 0 (pending)
+  function automatic ahb_op_t status_read(string label, int replaced = -1, int pending = -1);
+    ahb_op_t op = ahb_op(0, REG_STATUS);
+    op.label = label;
+    op.expect_replaced = replaced;
+    op.expect_pending = pending;
     return op;
   endfunction
 
@@ -522,7 +540,9 @@
     bit [31:0] lane_mask = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
     if (word >= 4 && word <= 9)
       shadow[word] = ((shadow[word] & ~lane_mask) | (op.data & lane_mask)) & register_mask(word);
+    if (word == 2) fabric_side.status_write(op.data, lanes);
     if (word == 1 && lanes[0] && op.data[0]) begin
+      fabric_side.commit_write();
       active_sets.push_back(shadow_config());
       note($sformatf("commit of %s", config_text(shadow_config())));
     end
@@ -532,25 +552,38 @@
     int word = address[11:2];
     value = 0;
     case (word)
-      0: value = 32'h0DBF_0001;
+      0: value = BLOCK_ID;
       1: value = 0;
-      2, 12, 13, 14, 15: return 0;
+      2: begin
+        value[2] = fabric_side.replaced == FACT_YES;
+        return 0;
+      end
+      12, 13, 14, 15: return 0;
       4, 5, 6, 7, 8, 9: value = shadow[word];
       default: value = 0;
     endcase
     return 1;
   endfunction
 
-  task automatic ahb_run(ref ahb_op_t ops [$]);
+  // Run transfers back to back, optionally releasing the fabric reset with the first
+  task automatic ahb_run(ref ahb_op_t ops [$], input bit release_reset = 0);
     int count = ops.size();
     for (int i = 0; i <= count; i++) begin
       @(negedge fabric_clk);
+      if (i == 0 && release_reset) begin
+        fabric_rst_n = 1;
+        fabric_is_up = 1;
+        fabric_release_cycle = beam_cycle;
+        active_sets.push_back(default_config());
+        note("fabric reset released with a transfer in the first cycle");
+      end
       if (i > 0 && ops[i-1].taken) begin
         if (ops[i-1].write) begin
           ahb_hwdata = ops[i-1].data;
           apply_write(ops[i-1]);
         end else begin
           ops[i-1].data = ahb_hrdata;
+          if (ops[i-1].address[11:2] == 2) check_status_read(ops[i-1]);
         end
       end
       if (i < count) begin
@@ -586,13 +619,33 @@
     data = ops[0].data;
   endtask
 
-  // Status and counters are compared only where the caller knows them to be 0
+  // Check a STATUS read against its case, else against the commit path
+  function automatic void check_status_read(ahb_op_t op);
+    string message;
+    string prefix = op.label == "" ? "" : {op.label, ": "};
+    fabric_side.observe_status(op.data);
+    if (op.expect_pending >= 0 && op.data[0] !== op.expect_pending[0])
+      fail($sformatf("%sSTATUS reads 0x%08h, bit 0 (pending) expected %0d", prefix, op.data, op.expect_pending));
+    if (op.expect_replaced < 0) begin
+      message = fabric_side.check_status(op.data);
+      if (message != "") fail({prefix, message});
+      return;
+    end
+    if (op.data[31:3] != 0 || op.data[2] !== op.expect_replaced[0])
+      fail($sformatf("%sSTATUS reads 0x%08h, bit 2 (commit replaced) expected %0d", prefix, op.data, op.expect_replaced));
+    if (fabric_side.replaced != (op.expect_replaced[0] ? FACT_YES : FACT_NO))
+      fail($sformatf("%sthe commit path predicts bit 2 %s, the case %0d", prefix, fact_text(fabric_side.replaced),
+                     op.expect_replaced));
+  endfunction
+
+  // STATUS bits 1:0 and counters are compared only where the caller knows them to be 0
   task automatic check_register(bit [11:0] address, string what, bit expect_zero = 0);
     bit [31:0] seen, expected;
     bit known;
     known = expected_read(address, expected);
     if (!known && !expect_zero) return;
     reg_read(address, seen);
+    void'(expected_read(address, expected));
     if (seen !== expected)
       fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, expected));
   endtask
@@ -614,12 +667,11 @@
     do begin
       reg_read(REG_STATUS, status);
       polls++;
-      if (status[31:2] != 0) fail($sformatf("STATUS reads 0x%08h, bits 31:2 must be 0", status));
       if (polls > 300) begin
-        fail("STATUS did not return to 0 after a commit");
+        fail("STATUS bits 1:0 did not return to 0 after a commit");
         break;
       end
-    end while (status != 0);
+    end while (status[1:0] != 0);
     if (active_sets.size() > 1) active_sets = active_sets[$:$];
     note($sformatf("commit complete, active set %s", config_text(active_sets[0])));
   endtask
@@ -636,6 +688,8 @@
     read_data_phase <= fabric_rst_n === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 &&
                        ahb_hready === 1'b1 && ahb_hwrite === 1'b0;
 
+  always @(posedge fabric_clk) fabric_side.step(fabric_rst_n !== 1'b1);
+
   // Check the slave's responses
   always @(negedge fabric_clk) begin
     if (fabric_rst_n === 1'b0) fabric_reset_cycles++;
@@ -904,6 +958,9 @@
     note($sformatf("checked %0d corrected pairs and %0d detections (%0d found); largest deviation from an exact rotation %.2f LSB",
                    pairs_checked, detections_checked, found_checked, rotation_worst));
     note($sformatf("at most %0d pairs accepted and not yet delivered", held_peak));
+    if (fabric_side.unknown_reads > 0)
+      note($sformatf("note: %0d STATUS reads settled bit 2 after a commit that the bench could not time",
+                     fabric_side.unknown_reads));
     check_counters("at the end");
   endtask
 
@@ -1739,7 +1796,7 @@
       ops.push_back(op);
       ops.push_back(ahb_op(0, REG_ID));
       ahb_run(ops);
-      if (ops[0].data !== 32'h0DBF_0001 || ops[2].data !== 32'h0DBF_0001)
+      if (ops[0].data !== BLOCK_ID || ops[2].data !== BLOCK_ID)
         fail($sformatf("ID reads 0x%08h and 0x%08h around an ignored read", ops[0].data, ops[2].data));
     end
 
@@ -1918,6 +1975,280 @@
                    model.discarded_segments));
   endtask
 
+  // Wait until the handshake is surely idle with nothing pending
+  task automatic wait_fabric_quiet();
+    int waited = 0;
+    while (fabric_side.idle() != FACT_YES || fabric_side.pending != FACT_NO) begin
+      @(negedge fabric_clk);
+      if (++waited > 4 * TRANSFER_CYCLES) begin
+        fail("the configuration handshake did not become idle");
+        break;
+      end
+    end
+  endtask
+
+  // Fabric reset released with a transfer in the first cycle
+  task automatic fabric_reset_then(int cycles, ref ahb_op_t ops [$]);
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    fabric_is_up = 0;
+    reset_shadow();
+    note($sformatf("fabric reset asserted for %0d cycles", cycles));
+    repeat (cycles - 1) @(negedge fabric_clk);
+    ahb_run(ops, 1);
+  endtask
+
+  // Start two commits from idle. The first set is loaded in the cycle after its COMMIT, so the
+  // second set waits for the busy handshake through the data phases of the next three transfers.
+  function automatic void push_pending_set(ref ahb_op_t ops [$]);
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(ahb_op(0, REG_ID));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+  endfunction
+
+  function automatic ahb_op_t clear_replaced();
+    return ahb_op(1, REG_STATUS, 32'h0000_0004);
+  endfunction
+
+  // Exercise STATUS bit 2 (commit replaced) and the block identifier
+  task automatic test_replaced();
+    ahb_op_t ops [$];
+    bit [31:0] value;
+    longint base, during_reset;
+    config_t first_set = make_config(5, 3, 40, 2500, 300, 1, 4, 0, 255);
+    start_up();
+
+    note("replaced: block identifier");
+    reg_read(REG_ID, value);
+    if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, BLOCK_ID));
+    else note($sformatf("replaced: ID reads 0x%08h, metal revision %0d, base-layer revision %0d",
+                        value, value[15:8], value[7:0]));
+    check_register(REG_STATUS, "STATUS after start-up", 1);
+
+    // Set
+    note("replaced: three commits, the third while the second is pending");
+    write_config(first_set);
+    wait_fabric_quiet();
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 30));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 31));
+    ops.push_back(status_read("second commit waiting", 0, 1));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("read right after a COMMIT that found a set pending", 1));
+    ahb_run(ops);
+    wait_commit_done();
+    if (active_sets[0].loop_threshold != 31) fail("replaced: the newest commit must win");
+
+    // Hold
+    note("replaced: traffic and commits that find nothing pending leave the flag set");
+    base = accepted_total;
+    queue_survey(0, 2, 0, 2);
+    wait_pairs_accepted(base + PAIRS);
+    write_config(default_config());
+    wait_fabric_quiet();
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("commit from idle", 1));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("commit after the previous set was loaded", 1));
+    ahb_run(ops);
+    wait_commit_done();
+    wait_pairs_accepted(base + 3 * PAIRS);
+    check_register(REG_STATUS, "STATUS in traffic", 1);
+    wait_drained();
+    check_register(REG_STATUS, "STATUS after traffic", 1);
+
+    // Clear
+    note("replaced: writes of 0, of bits 0 and 1, and to other byte lanes leave the flag set");
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0000));
+    ops.push_back(status_read("after writing 0", 1));
+    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0003));
+    ops.push_back(status_read("after writing 1 to bits 0 and 1", 1));
+    ops.push_back(ahb_op(1, REG_STATUS, 32'hFFFF_FFFB));
+    ops.push_back(status_read("after writing 1 to every bit but bit 2", 1));
+    ops.push_back(ahb_op(1, REG_STATUS + 1, 32'h0000_0404, 0));
+    ops.push_back(status_read("after a byte write to lane 1", 1));
+    ops.push_back(ahb_op(1, REG_STATUS + 2, 32'hFFFF_FFFF, 1));
+    ops.push_back(status_read("after a halfword write to lanes 2 and 3", 1));
+    ahb_run(ops);
+    note("replaced: a byte write of 1 to bit 2 clears the flag");
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0004, 0));
+    ops.push_back(status_read("read right after the clear", 0));
+    ops.push_back(status_read("second read after the clear", 0));
+    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0004));
+    ops.push_back(status_read("clear of a clear flag", 0));
+    ahb_run(ops);
+
+    // Set and clear in consecutive transfers
+    note("replaced: COMMIT that finds a set pending, then a clear in the next transfer");
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(clear_replaced());
+    ops.push_back(status_read("set, then clear", 0));
+    ahb_run(ops);
+    wait_commit_done();
+
+    note("replaced: clear, then a COMMIT that finds a set pending in the next transfer");
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(clear_replaced());
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("clear, then set", 1));
+    ahb_run(ops);
+    wait_commit_done();
+
+    note("replaced: clear and COMMIT, each read in the next transfer");
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(clear_replaced());
+    ops.push_back(status_read("read right after the clear", 0));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("read right after the COMMIT", 1));
+    ahb_run(ops);
+    wait_commit_done();
+
+    note("replaced: COMMIT and clear, each read in the next transfer");
+    reg_write(REG_STATUS, 32'h0000_0004);
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("read right after the COMMIT", 1));
+    ops.push_back(clear_replaced());
+    ops.push_back(status_read("read right after the clear", 0));
+    ahb_run(ops);
+    wait_commit_done();
+
+    // The first set leaves in the second COMMIT's data phase
+    note("replaced: two COMMITs back to back from idle, the second in the cycle that loads the first");
+    wait_fabric_quiet();
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("COMMIT in the load cycle", 1, 1));
+    ops.push_back(status_read("second set pending", 1, 1));
+    ahb_run(ops);
+    wait_commit_done();
+
+    // The defaults are pending until their load in the fifth cycle after the release
+    for (int data_cycle = 2; data_cycle <= SETTLE_CYCLES + 2; data_cycle++) begin
+      bit expected = data_cycle <= SETTLE_CYCLES + 1;
+      note($sformatf("replaced: fabric reset, then a COMMIT with its data phase in cycle %0d after the release", data_cycle));
+      ops.delete();
+      for (int cycle = 1; cycle < data_cycle - 1; cycle++)
+        ops.push_back(status_read($sformatf("read in cycle %0d after the fabric reset release", cycle), 0, 1));
+      ops.push_back(ahb_op(1, REG_COMMIT, 1));
+      ops.push_back(status_read($sformatf("COMMIT with its data phase in cycle %0d after the fabric reset release", data_cycle),
+                                expected));
+      fabric_reset_then(20, ops);
+      wait_commit_done();
+    end
+
+    note("replaced: set written in the first cycles after a fabric reset, COMMIT in the cycle that loads the defaults");
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 48));
+    ops.push_back(ahb_op(1, REG_RESEED_THRESHOLD, 3000));
+    ops.push_back(ahb_op(1, REG_DETECT_THRESHOLD, 200));
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("COMMIT in the cycle that loads the defaults", 1, 1));
+    fabric_reset_then(20, ops);
+    wait_commit_done();
+    if (active_sets[0].loop_threshold != 48 || active_sets[0].detect_threshold != 200)
+      fail("replaced: the set committed in the defaults' load cycle must follow them");
+    queue_survey(0, 1, 6, 1);
+    wait_drained();
+
+    note("replaced: clear and COMMIT in the first two transfers after a fabric reset, in both orders");
+    ops.delete();
+    ops.push_back(clear_replaced());
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("clear, then COMMIT, right after the fabric reset", 1));
+    fabric_reset_then(20, ops);
+    wait_commit_done();
+    ops.delete();
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(clear_replaced());
+    ops.push_back(status_read("COMMIT, then clear, right after the fabric reset", 0));
+    fabric_reset_then(20, ops);
+    wait_commit_done();
+
+    // Fabric reset alone
+    note("replaced: fabric reset in mid-traffic with the flag set, STATUS read in the first cycle after the release");
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("set before the fabric reset", 1));
+    ahb_run(ops);
+    wait_commit_done();
+    base = accepted_total;
+    queue_survey(0, 2, 2, 2);
+    wait_pairs_accepted(base + 2 * PAIRS + 70);
+    during_reset = accepted_total;
+    ops.delete();
+    ops.push_back(status_read("first cycle after the fabric reset release", 0, 1));
+    ops.push_back(status_read("second cycle after the fabric reset release", 0, 1));
+    ops.push_back(ahb_op(0, REG_ID));
+    fabric_reset_then(30, ops);
+    if (ops[2].data !== BLOCK_ID) fail($sformatf("ID reads 0x%08h after the fabric reset, expected 0x%08h", ops[2].data, BLOCK_ID));
+    if (accepted_total <= during_reset) fail("replaced: no pair was accepted during the fabric reset");
+    else note($sformatf("replaced: %0d pairs accepted during the fabric reset", accepted_total - during_reset));
+    wait_commit_done();
+    wait_drained();
+
+    // Beam reset alone
+    note("replaced: beam reset in mid-traffic with the flag set, STATUS read in the first fabric cycle after the release");
+    wait_fabric_quiet();
+    ops.delete();
+    push_pending_set(ops);
+    ops.push_back(ahb_op(1, REG_COMMIT, 1));
+    ops.push_back(status_read("set before the beam reset", 1));
+    ahb_run(ops);
+    wait_commit_done();
+    base = accepted_total;
+    queue_survey(0, 2, 4, 1);
+    wait_pairs_accepted(base + 300);
+    fork
+      beam_reset(200);
+      begin
+        ahb_op_t during [$];
+        wait_beam(30);
+        during.push_back(status_read("in the beam reset", 1));
+        ahb_run(during);
+        @(posedge beam_rst_n);
+        ops.delete();
+        ops.push_back(status_read("first fabric cycle after the beam reset release", 1));
+        ops.push_back(clear_replaced());
+        ops.push_back(status_read("clear right after the beam reset release", 0));
+        ahb_run(ops);
+      end
+    join
+    wait_beam_up();
+    check_register(REG_STATUS, "STATUS after the beam reset", 1);
+
+    note("replaced: beam reset with the flag clear, COMMIT in the first fabric cycle after the release");
+    fork
+      beam_reset(100);
+      begin
+        @(posedge beam_rst_n);
+        ops.delete();
+        ops.push_back(ahb_op(1, REG_COMMIT, 1));
+        ops.push_back(status_read("COMMIT right after the beam reset release, nothing pending", 0));
+        ahb_run(ops);
+      end
+    join
+    wait_beam_up();
+    wait_commit_done();
+  endtask
+
   function automatic void split_tests(string text, ref string names [$]);
     int start = 0;
     for (int i = 0; i <= text.len(); i++)
@@ -1971,6 +2302,7 @@
         "registers": test_registers();
         "discards": test_discards();
         "wrap": test_wrap();
+        "replaced": test_replaced();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();

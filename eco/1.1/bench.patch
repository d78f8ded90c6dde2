--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -10,6 +10,8 @@
   localparam int SWEEP_CYCLES = 512;
   localparam int READY_DEADLINE = 600;
   localparam real ROTATION_TOLERANCE = 4.0;
+  localparam int SNAPSHOT_LAG = 40;
+  localparam int WRAP_SEGMENTS = 65600;
 
   localparam bit [11:0] REG_ID = 12'h000;
   localparam bit [11:0] REG_COMMIT = 12'h004;
@@ -105,10 +107,12 @@
   );
 
   // Run settings
+  string test_list = "workload";
   string test_name = "workload";
   int seed = 1;
   real beam_period = 12.5;
   real watchdog_us = 400.0;
+  real watchdog_deadline = 0.0;
   int failures = 0;
   string trace_text;
   int trace_swath = -1;
@@ -212,6 +216,9 @@
   segment_record watched [$];
   bit [47:0] observed_pairs [int][PAIRS];
   bit [63:0] observed_detections [int];
+  bit keep_watched = 1;
+  bit note_detections = 1;
+  bit alternate_beam = 0;
 
   bit last_cb_valid = 0;
   bit last_cb_taken = 0;
@@ -405,7 +412,7 @@
             captured_rotation[pair] = wrap_turns(angle_turns(sext(cb_data[47:36], 12), sext(cb_data[35:24], 12)) -
                                                  angle_turns(record.ai[pair], record.aq[pair]));
           observed_pairs[record.index * 256 + record.segment][pair] = cb_data;
-          if (pair == PAIRS - 1) watched.push_back(record);
+          if (pair == PAIRS - 1 && keep_watched) watched.push_back(record);
           if (record.swath == trace_swath && record.beam == trace_beam && record.segment == trace_segment)
             note($sformatf("trace pair %0d phase %0d increment %0d correction %0d magnitude %0d taps %0d %0d",
                            pair, record.hypotheses[0].phases[pair], record.hypotheses[0].increments[pair],
@@ -423,7 +430,7 @@
           detections_checked++;
           found_checked += det_data[63];
           observed_detections[record.index * 256 + record.segment] = det_data;
-          if (det_data[63] || test_name == "detect")
+          if (note_detections && (det_data[63] || test_name == "detect"))
             note($sformatf("detection %s%s", model.detection_text(det_data),
                            record.hypotheses[0].ties > 0 ? $sformatf(", %0d later crossings tie", record.hypotheses[0].ties) : ""));
         end
@@ -704,13 +711,78 @@
                    segments, discards, reseeds, detections));
     if (segments !== (model.segments & 32'hFFFF))
       fail($sformatf("SEGMENTS reads %0d, expected %0d", segments, model.segments & 32'hFFFF));
-    if (discards !== (model.discards & 32'hFFFF))
-      fail($sformatf("DISCARDS reads %0d, expected %0d", discards, model.discards & 32'hFFFF));
-    if (reseeds < model.reseeds_low || reseeds > model.reseeds_high)
-      fail($sformatf("RESEEDS reads %0d, expected %0d..%0d", reseeds, model.reseeds_low, model.reseeds_high));
-    if (detections < model.detections_low || detections > model.detections_high)
-      fail($sformatf("DETECTIONS reads %0d, expected %0d..%0d", detections, model.detections_low,
-                     model.detections_high));
+    if (discards !== model.discards)
+      fail($sformatf("DISCARDS reads %0d (0x%04h), expected %0d (0x%04h)", discards, discards,
+                     model.discards, model.discards));
+    if (!counter_within(reseeds, model.reseeds_low, model.reseeds_high))
+      fail($sformatf("RESEEDS reads %0d, expected %s", reseeds, window_text(model.reseeds_low, model.reseeds_high)));
+    if (!counter_within(detections, model.detections_low, model.detections_high))
+      fail($sformatf("DETECTIONS reads %0d, expected %s", detections,
+                     window_text(model.detections_low, model.detections_high)));
+  endtask
+
+  // Compare a counter modulo 2^16
+  function automatic bit counter_within(bit [31:0] seen, longint low, longint high);
+    if (seen[31:16] != 0) return 0;
+    if (high - low >= 65536) return 1;
+    return ((longint'(seen) - low) & 'hFFFF) <= high - low;
+  endfunction
+
+  function automatic string window_text(longint low, longint high);
+    if (low == high) return $sformatf("0x%04h", low & 'hFFFF);
+    return $sformatf("0x%04h to 0x%04h", low & 'hFFFF, high & 'hFFFF);
+  endfunction
+
+  // Record recent model counts
+  typedef struct {
+    longint segments_low;
+    longint segments_high;
+    longint discards;
+  } count_sample_t;
+
+  count_sample_t count_trail [$];
+
+  function automatic count_sample_t count_sample();
+    count_sample_t sample;
+    sample.segments_low = model.delivered_detections;
+    sample.segments_high = model.segments;
+    sample.discards = model.discards;
+    return sample;
+  endfunction
+
+  always @(negedge fabric_clk) begin
+    count_trail.push_back(count_sample());
+    if (count_trail.size() > SNAPSHOT_LAG) void'(count_trail.pop_front());
+  end
+
+  // SEGMENTS counts a segment when its detection is queued, which lies between the model's count of
+  // delivered detections and its count of completed segments
+  function automatic void count_bounds(bit [11:0] address, count_sample_t sample, ref longint low, ref longint high);
+    longint lower = address == REG_SEGMENTS ? sample.segments_low : sample.discards;
+    longint upper = address == REG_SEGMENTS ? sample.segments_high : sample.discards;
+    if (lower < low) low = lower;
+    if (upper > high) high = upper;
+  endfunction
+
+  // Read a counter while pairs arrive. The snapshot may hold any count of the last SNAPSHOT_LAG fabric cycles.
+  task automatic check_live_counter(bit [11:0] address, string name, output bit [31:0] seen,
+                                    output longint low, output longint high);
+    low = 64'h7FFF_FFFF_FFFF_FFFF;
+    high = 0;
+    foreach (count_trail[i]) count_bounds(address, count_trail[i], low, high);
+    reg_read(address, seen);
+    count_bounds(address, count_sample(), low, high);
+    if (!counter_within(seen, low, high))
+      fail($sformatf("%s reads 0x%04h while pairs arrive, expected %s", name, seen, window_text(low, high)));
+  endtask
+
+  task automatic report_live_counters(string what);
+    bit [31:0] segments, discards;
+    longint segments_low, segments_high, discards_low, discards_high;
+    check_live_counter(REG_SEGMENTS, "SEGMENTS", segments, segments_low, segments_high);
+    check_live_counter(REG_DISCARDS, "DISCARDS", discards, discards_low, discards_high);
+    note($sformatf("%s: SEGMENTS 0x%04h (model %s), DISCARDS 0x%04h (model %s)", what,
+                   segments, window_text(segments_low, segments_high), discards, window_text(discards_low, discards_high)));
   endtask
 
   // Stimulus
@@ -822,7 +894,7 @@
     wait_beam_up();
   endtask
 
-  task automatic finish_run();
+  task automatic finish_test();
     wait_drained();
     wait_beam(300);
     if (model.pending_records() > 0) fail("outputs still missing at the end");
@@ -833,9 +905,62 @@
                    pairs_checked, detections_checked, found_checked, rotation_worst));
     note($sformatf("at most %0d pairs accepted and not yet delivered", held_peak));
     check_counters("at the end");
-    if (failures == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL: %0d errors", failures);
-    $finish;
+  endtask
+
+  // Reset the block and the bench between tests
+  task automatic restart_bench();
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    fabric_is_up = 0;
+    beam_reset_request = 16;
+    model = new();
+    width_faults = 0;
+    width_note = "";
+    source_queue.delete();
+    offering = 0;
+    pace = 25;
+    pace_slot = 0;
+    cb_policy = READY_ALWAYS;
+    det_policy = READY_ALWAYS;
+    cb_percent = 50;
+    det_percent = 50;
+    cb_burst_left = 0;
+    det_burst_left = 0;
+    cb_burst_level = 1;
+    det_burst_level = 1;
+    scan_mode = 0;
+    accepted_total = 0;
+    held_peak = 0;
+    window_start_pair = -1;
+    window_end_pair = -1;
+    rotation_worst = 0.0;
+    pairs_checked = 0;
+    detections_checked = 0;
+    found_checked = 0;
+    capture_index = -1;
+    capture_segment = -1;
+    watched.delete();
+    observed_pairs.delete();
+    observed_detections.delete();
+    scenes.delete();
+    keep_watched = 1;
+    note_detections = 1;
+    alternate_beam = 0;
+    repeat (3) @(negedge fabric_clk);
+  endtask
+
+  // Seed the random sources from the test's name so that a test runs alike alone or in a list
+  task automatic begin_test(string name);
+    test_name = name;
+    stimulus = new(seed * 7919 + test_name.len());
+    stall_random = new(seed * 104729 + 17);
+    case (test_name)
+      "discards": watchdog_us = 160000 * beam_period / 1000.0;
+      "wrap": watchdog_us = 1.25 * WRAP_SEGMENTS * PAIRS * beam_period / 1000.0;
+      default: watchdog_us = 400.0;
+    endcase
+    watchdog_deadline = $realtime + watchdog_us * 1000.0;
+    note($sformatf("run %s, seed %0d, beam clock %.3f ns, fabric clock 20 ns", test_name, seed, beam_period));
   endtask
 
   function automatic config_t make_config(int shift, int mant, int loop_threshold, int reseed_threshold,
@@ -1657,43 +1782,202 @@
     repeat (cycles) @(negedge fabric_clk);
   endtask
 
-  // Select and run the test
+  // Queue single pairs with alternating tags
+  task automatic queue_tag_changes(int count);
+    for (int i = 0; i < count; i++) begin
+      source_item_t item;
+      item.data = 0;
+      item.swath = 1;
+      item.beam = alternate_beam ? 101 : 100;
+      item.segment = 3;
+      item.gap = 0;
+      source_queue.push_back(item);
+      alternate_beam = !alternate_beam;
+    end
+  endtask
+
+  task automatic wait_discards(longint count);
+    while (model.discarded_segments < count) @(negedge beam_clk);
+  endtask
+
+  // Drive DISCARDS to its limit, then clear it with a beam reset
+  task automatic test_discards();
+    longint checkpoints [$] = '{16384, 32768, 49152, 65000, 65535, 65700, 66300, 66900, 67600, 68400, 69200, 69900};
+    longint base;
+    bit [31:0] seen, expected;
+    ahb_op_t ops [$];
+    int cleared_at = -1;
+    bit reads_ok = 1;
+    start_up();
+
+    note("discards: one segment, 67000 pairs with the tag alternating between two beams, one segment, 3000 more");
+    queue_segment(0, 20, 0);
+    queue_tag_changes(67000);
+    queue_segment(0, 20, 1);
+    queue_tag_changes(3000);
+    foreach (checkpoints[i]) begin
+      wait_discards(checkpoints[i]);
+      report_live_counters($sformatf("discards: %0d partial segments discarded", model.discarded_segments));
+    end
+    wait_drained();
+    check_counters("with DISCARDS at its limit");
+
+    note("discards: beam reset in mid-traffic, the tag still alternating");
+    base = accepted_total;
+    queue_tag_changes(2000);
+    wait_pairs_accepted(base + 1000);
+    fork
+      beam_reset(200);
+      begin
+        wait_beam(30);
+        reg_read(REG_DISCARDS, seen);
+        if (seen !== 32'hFFFF)
+          fail($sformatf("DISCARDS reads 0x%04h in the beam reset, the last snapshot before it was 0xffff", seen));
+
+        // Replace the source's pairs in the reset, so that the first pair after it opens a full segment
+        if (offering) fail("discards: a pair is still offered in the beam reset");
+        source_queue.delete();
+        queue_segment(0, 21, 0);
+        queue_tag_changes(3000);
+        queue_segment(0, 21, 1);
+
+        // Read back to back from the first fabric cycle after the release
+        @(posedge beam_rst_n);
+        for (int i = 0; i < 16; i++) ops.push_back(ahb_op(0, REG_DISCARDS));
+        ahb_run(ops);
+      end
+    join
+
+    // Expect the last snapshot in the first read, then 0xffff until the cleared counters arrive
+    foreach (ops[i]) begin
+      if (cleared_at < 0 && i > 0 && ops[i].data === 32'h0) cleared_at = i;
+      expected = cleared_at < 0 ? 32'hFFFF : 32'h0;
+      if (ops[i].data !== expected) begin
+        fail($sformatf("read %0d after the beam reset release: DISCARDS reads 0x%04h, expected 0x%04h",
+                       i, ops[i].data, expected));
+        reads_ok = 0;
+        break;
+      end
+    end
+    if (reads_ok && cleared_at < 0)
+      note($sformatf("discards: DISCARDS still reads 0xffff %0d fabric cycles after the release", ops.size()));
+    else if (reads_ok)
+      note($sformatf("discards: DISCARDS reads 0xffff in the first fabric cycle after the release, 0 from read %0d", cleared_at));
+
+    wait_fabric(SNAPSHOT_LAG);
+    note("discards: counters read in the clear sweep");
+    check_register(REG_SEGMENTS, "cleared snapshot in the clear sweep", 1);
+    check_register(REG_DISCARDS, "cleared snapshot in the clear sweep", 1);
+    check_register(REG_RESEEDS, "cleared snapshot in the clear sweep", 1);
+    check_register(REG_DETECTIONS, "cleared snapshot in the clear sweep", 1);
+
+    // A pair not taken in the first cycle of in_ready leaves segment 0 of beam 21 short, which the outputs and counters show
+    wait_beam_up();
+    if (model.build == null || model.build.accept_cycle != beam_up_cycle)
+      fail("discards: no pair offered in the first cycle of in_ready");
+    else note("discards: pair 0 of swath 0 beam 21 segment 0 offered in the first cycle of in_ready");
+    wait_discards(1000);
+    report_live_counters("discards: 1000 discarded since the beam reset");
+    wait_discards(2500);
+    report_live_counters("discards: 2500 discarded since the beam reset");
+  endtask
+
+  // Drive more segments than SEGMENTS, RESEEDS and DETECTIONS can count
+  task automatic test_wrap();
+    bit [47:0] pairs [PAIRS];
+    longint checkpoints [$] = '{16384, 32768, 49152, 65530, 65540, 65560};
+    start_up();
+    keep_watched = 0;
+    note_detections = 0;
+    model.keep_retired = 0;
+
+    // Constant samples whose interferometric phase changes sign at pair 128 give one crossing a segment
+    for (int k = 0; k < PAIRS; k++) begin
+      int b_q = k < 128 ? 100 : -100;
+      pairs[k] = {12'd1000, 12'd0, 12'd1000, b_q[11:0]};
+    end
+
+    // Segment 0 never has a predecessor, so every segment seeds, and alternate swaths never wait for a write-back
+    note($sformatf("wrap: %0d segments back to back, segment 0 of beam 0 with the swath alternating, a stray pair every 16384 segments",
+                   WRAP_SEGMENTS));
+    // Poll with plain delays, because a thread woken on every clock edge slows this long run
+    fork
+      for (int s = 0; s < WRAP_SEGMENTS; s++) begin
+        while (source_queue.size() > PAIRS) #(64 * beam_period);
+        if (s % 16384 == 100) queue_tag_changes(1);
+        queue_pairs(pairs, s % 2, 0, 0);
+      end
+      foreach (checkpoints[i]) begin
+        while (model.segments < checkpoints[i]) #(64 * beam_period);
+        report_live_counters($sformatf("wrap: %0d segments", model.segments));
+      end
+    join
+    wait_drained();
+    note($sformatf("wrap: model counts %0d segments, %0d..%0d seeded, %0d..%0d with a detection, %0d discarded",
+                   model.segments, model.reseeds_low, model.reseeds_high, model.detections_low, model.detections_high,
+                   model.discarded_segments));
+  endtask
+
+  function automatic void split_tests(string text, ref string names [$]);
+    int start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i > start) names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // Select and run the tests, one after another from reset
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    string tests [$];
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("failure_limit=%d", failure_limit));
     if ($value$plusargs("trace=%s", trace_text)) void'($sscanf(trace_text, "%d,%d,%d", trace_swath, trace_beam, trace_segment));
+    split_tests(test_list, tests);
+    if (tests.size() == 0) tests.push_back("workload");
     model = new();
-    stimulus = new(seed * 7919 + test_name.len());
-    stall_random = new(seed * 104729 + 17);
     reset_shadow();
     active_sets.push_back(default_config());
-    note($sformatf("run %s, seed %0d, beam clock %.3f ns, fabric clock 20 ns", test_name, seed, beam_period));
+    begin_test(tests[0]);
     fork
-      begin
-        #(watchdog_us * 1000.0);
-        fail($sformatf("watchdog expired after %.0f us", watchdog_us));
-        $finish;
+      forever begin
+        #1000.0;
+        if ($realtime >= watchdog_deadline) begin
+          fail($sformatf("watchdog expired after %.0f us in test %s", watchdog_us, test_name));
+          $finish;
+        end
       end
     join_none
     repeat (3) @(negedge fabric_clk);
     fabric_checks_on = 1;
-    case (test_name)
-      "workload": test_workload();
-      "cb_stall": test_cb_stall();
-      "det_stall": test_det_stall();
-      "rate": test_rate();
-      "beam_reset": test_beam_reset();
-      "fabric_reset": test_fabric_reset();
-      "commit": test_commit();
-      "loop": test_loop();
-      "full_scale": test_full_scale();
-      "detect": test_detect();
-      "order": test_order();
-      "registers": test_registers();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    finish_run();
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        restart_bench();
+        begin_test(tests[i]);
+      end
+      case (test_name)
+        "workload": test_workload();
+        "cb_stall": test_cb_stall();
+        "det_stall": test_det_stall();
+        "rate": test_rate();
+        "beam_reset": test_beam_reset();
+        "fabric_reset": test_fabric_reset();
+        "commit": test_commit();
+        "loop": test_loop();
+        "full_scale": test_full_scale();
+        "detect": test_detect();
+        "order": test_order();
+        "registers": test_registers();
+        "discards": test_discards();
+        "wrap": test_wrap();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      finish_test();
+    end
+    if (failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL: %0d errors", failures);
+    $finish;
   end
 
 endmodule

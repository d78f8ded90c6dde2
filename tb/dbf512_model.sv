// Hooghly-DBF 512 reference model

package dbf512_model_pkg;
  import dbf_model_pkg::*;

  localparam int BEAMS = 512;
  localparam int STATE_INDICES = 2 * BEAMS;
  localparam int DISCARDS_LIMIT = 'hFFFF;
  localparam bit [31:0] BLOCK_ID = 32'hD512_0001;

  function automatic int state_index(int swath, int beam);
    return swath * BEAMS + beam;
  endfunction

  function automatic string tag_of(int swath, int beam, int segment);
    return $sformatf("swath %0d beam %0d segment %0d", swath, beam, segment);
  endfunction

  function automatic string detection_of(bit [63:0] word);
    return $sformatf("found %0d swath %0d beam %0d segment %0d range %0d amplitude %0d",
                     word[63], word[49], {word[50], word[48:41]}, word[40:33], sext(word[32:16], 17), word[15:0]);
  endfunction

  // Segment model over 1,024 beam states
  // The arithmetic, queues and counters are dbf's. dbf's state arrays have 512 entries and its methods are
  // not virtual, so the methods that index the state are given again over the wider index.
  class dbf512_model extends dbf_model;
    int end_segment [STATE_INDICES];
    int end_ai [STATE_INDICES];
    int end_aq [STATE_INDICES];
    beam_state_t candidates [STATE_INDICES][$];
    segment_record newest [STATE_INDICES];
    longint discarded_segments;
    bit keep_retired = 1;

    function new();
      super.new();
      reset();
    endfunction

    // Clear both banks as the sweep does and drop all traffic
    function void reset();
      super.reset();
      for (int i = 0; i < STATE_INDICES; i++) begin
        end_segment[i] = 255;
        end_ai[i] = 0;
        end_aq[i] = 0;
        candidates[i].delete();
        candidates[i].push_back(cleared_state());
        newest[i] = null;
      end
      discarded_segments = 0;
      retired.delete();
    endfunction

    // Take an accepted pair and report whether it completed a segment
    function bit accept(int swath, int beam, int segment, bit [47:0] data, config_t sets [$], longint cycle);
      int index = state_index(swath, beam);
      accepted_pairs++;

      // DISCARDS holds at its limit until a beam reset
      if (building && (build.swath != swath || build.beam != beam || build.segment != segment)) begin
        discarded_segments++;
        if (discards < DISCARDS_LIMIT) discards++;
        discarded_pairs += build_count;
        building = 0;
      end

      if (!building) begin
        build = new();
        build.swath = swath;
        build.beam = beam;
        build.segment = segment;
        build.index = index;
        build.configs = sets;
        build.accept_cycle = cycle;
        build_count = 0;
        building = 1;
      end
      build.ai[build_count] = int'(sext(data[47:36], 12));
      build.aq[build_count] = int'(sext(data[35:24], 12));
      build.bi[build_count] = int'(sext(data[23:12], 12));
      build.bq[build_count] = int'(sext(data[11:0], 12));
      build_count++;
      if (build_count < PAIRS) return 0;

      // Apply the predecessor rule and estimate the phase rate
      build.has_predecessor = segment != 0 && segment == ((end_segment[index] + 1) % 256);
      build.previous_ai = end_ai[index];
      build.previous_aq = end_aq[index];
      estimate(build);
      end_segment[index] = segment;
      end_ai[index] = build.ai[PAIRS-1];
      end_aq[index] = build.aq[PAIRS-1];
      build.serial = serial_count++;
      eval_queue.push_back(build);
      cb_queue.push_back(build);
      det_queue.push_back(build);
      segments++;
      building = 0;
      build_count = 0;
      return 1;
    endfunction

    // Process as dbf does, with beam bit 8 in detection bit 50
    function hypothesis process(segment_record record, beam_state_t state, config_t settings);
      hypothesis outcome = super.process(record, state, settings);
      outcome.det_word[50] = record.beam[8];
      return outcome;
    endfunction

    // Publish the distinct end states of the surviving hypotheses
    function void publish_states(segment_record record);
      if (newest[record.index] != record) return;
      candidates[record.index].delete();
      foreach (record.hypotheses[h]) begin
        bit seen = 0;
        foreach (candidates[record.index][s]) if (candidates[record.index][s] == record.hypotheses[h].end_state) seen = 1;
        if (!seen) candidates[record.index].push_back(record.hypotheses[h].end_state);
      end
    endfunction

    function void evaluate(segment_record record);
      record.hypotheses.delete();
      foreach (candidates[record.index][s])
        foreach (record.configs[c]) record.hypotheses.push_back(process(record, candidates[record.index][s], record.configs[c]));
      record.evaluated = 1;
      newest[record.index] = record;
      publish_states(record);
    endfunction

    function void ensure(segment_record record);
      while (!record.evaluated && eval_queue.size() > 0) evaluate(eval_queue.pop_front());
    endfunction

    function void retire(segment_record record);
      super.retire(record);
      if (!keep_retired) retired.delete();
    endfunction

    // Check a corrected pair seen at the output
    function string check_pair(int swath, int beam, int segment, bit last, bit [47:0] data,
                               output segment_record record, output int pair);
      hypothesis survivors [$];
      record = null;
      pair = 0;
      if (cb_queue.size() == 0)
        return $sformatf("unexpected corrected pair (%s data %012h)", tag_of(swath, beam, segment), data);
      record = cb_queue[0];
      ensure(record);
      pair = record.cb_count;
      if (swath != record.swath || beam != record.beam || segment != record.segment)
        return $sformatf("corrected pair %0d tag: expected %s, seen %s", pair, tag_text(record),
                         tag_of(swath, beam, segment));
      if (last != (pair == PAIRS - 1))
        return $sformatf("%s pair %0d: cb_last expected %0d, seen %0d", tag_text(record), pair, pair == PAIRS - 1, last);
      foreach (record.hypotheses[h]) if (record.hypotheses[h].cb_words[pair] == data) survivors.push_back(record.hypotheses[h]);
      if (survivors.size() == 0) begin
        bit [47:0] expected = record.hypotheses[0].cb_words[pair];
        advance_pair(record);
        return $sformatf("%s pair %0d: expected A %0d,%0d B %0d,%0d (%012h), seen A %0d,%0d B %0d,%0d (%012h)",
                         tag_text(record), pair,
                         sext(expected[47:36], 12), sext(expected[35:24], 12),
                         sext(expected[23:12], 12), sext(expected[11:0], 12), expected,
                         sext(data[47:36], 12), sext(data[35:24], 12),
                         sext(data[23:12], 12), sext(data[11:0], 12), data);
      end
      record.hypotheses = survivors;
      publish_states(record);
      advance_pair(record);
      return "";
    endfunction

    // Move on to the next pair, also after a mismatch so that later pairs stay aligned
    function void advance_pair(segment_record record);
      record.cb_count++;
      delivered_pairs++;
      if (record.cb_count == PAIRS) begin
        void'(cb_queue.pop_front());
        if (record.det_done) retire(record);
      end
    endfunction

    function string detection_text(bit [63:0] word);
      return detection_of(word);
    endfunction

    // Check a detection seen at the output
    function string check_detection(bit [63:0] data, output segment_record record);
      hypothesis survivors [$];
      string message = "";
      record = null;
      if (det_queue.size() == 0) return $sformatf("unexpected detection (%s, %016h)", detection_of(data), data);
      record = det_queue[0];
      ensure(record);
      foreach (record.hypotheses[h]) if (record.hypotheses[h].det_word == data) survivors.push_back(record.hypotheses[h]);
      if (survivors.size() == 0)
        message = $sformatf("detection of %s: expected %s (%016h), seen %s (%016h)", tag_text(record),
                            detection_of(record.hypotheses[0].det_word), record.hypotheses[0].det_word,
                            detection_of(data), data);
      else begin
        record.hypotheses = survivors;
        publish_states(record);
      end
      record.det_done = 1;
      delivered_detections++;
      void'(det_queue.pop_front());
      if (record.cb_count == PAIRS) retire(record);
      return message;
    endfunction
  endclass

  // Fabric-side timing, in fabric cycles
  localparam int SETTLE_CYCLES = 4;

  // A second load waits for the acknowledge to rise and fall through a two-stage synchroniser
  localparam int LOAD_BUSY_CYCLES = 4;

  // A fabric reset drops the request, and the acknowledge is low and synchronised well within this
  localparam int ACK_CLEAR_CYCLES = 8;

  // A transfer is taken to be over this long after its load. STATUS is non-zero for about ten
  // cycles, so the margin is wide.
  localparam int TRANSFER_CYCLES = 100;

  // Three-valued knowledge of a condition
  typedef enum bit [1:0] {FACT_NO, FACT_YES, FACT_UNKNOWN} fact_t;

  function automatic fact_t fact_and(fact_t a, fact_t b);
    if (a == FACT_NO || b == FACT_NO) return FACT_NO;
    if (a == FACT_YES && b == FACT_YES) return FACT_YES;
    return FACT_UNKNOWN;
  endfunction

  function automatic fact_t fact_not(fact_t a);
    if (a == FACT_UNKNOWN) return FACT_UNKNOWN;
    return a == FACT_YES ? FACT_NO : FACT_YES;
  endfunction

  function automatic string fact_text(fact_t a);
    return a == FACT_YES ? "1" : (a == FACT_NO ? "0" : "unknown");
  endfunction

  // Commit path and commit replaced flag (STATUS bit 2, exact rule)
  // The bench steps this at every rising fabric edge, with the writes whose data phase ends there.
  // Loads are timed in two cases only: in the cycle after a commit that finds the handshake idle,
  // and in the fifth cycle after a fabric reset. Elsewhere the flag may become unknown after a
  // commit, and the next STATUS read then settles it.
  class commit_path;
    fact_t replaced;
    fact_t pending;
    int busy_left;
    int quiet_left;
    int settle_left;
    bit in_reset;
    bit resend_possible;
    longint cycle;
    longint load_cycle;  // first load after the fabric reset
    bit commit_seen;
    bit clear_seen;
    bit last_commit;
    bit last_load;
    int unknown_reads;

    function new();
      replaced = FACT_NO;
      pending = FACT_YES;
      busy_left = 0;
      quiet_left = 0;
      settle_left = SETTLE_CYCLES;
      in_reset = 1;
      resend_possible = 1;
      cycle = 0;
      load_cycle = -1;
      commit_seen = 0;
      clear_seen = 0;
      last_commit = 0;
      last_load = 0;
      unknown_reads = 0;
    endfunction

    // Handshake idle in the coming cycle
    function fact_t idle();
      if (in_reset || settle_left > 0 || busy_left > 0) return FACT_NO;
      if (quiet_left > 0 || resend_possible) return FACT_UNKNOWN;
      return FACT_YES;
    endfunction

    // Writes of the coming cycle
    function void commit_write();
      commit_seen = 1;
    endfunction

    function void status_write(bit [31:0] data, bit [3:0] lanes);
      if (lanes[0] && data[2]) clear_seen = 1;
    endfunction

    // Resend after a beam reset, at a time the bench cannot tell
    function void beam_reset();
      resend_possible = 1;
    endfunction

    // The resend is over when in_ready rises, but its acknowledge may still be falling
    function void beam_ready();
      resend_possible = 0;
      if (quiet_left < TRANSFER_CYCLES) quiet_left = TRANSFER_CYCLES;
      if (pending != FACT_NO) quiet_left += 1 + TRANSFER_CYCLES;
    endfunction

    // Advance by one fabric cycle
    function void step(bit reset_low);
      fact_t ready, load, found;
      bit untimed;
      if (reset_low) begin
        if (!in_reset && quiet_left > ACK_CLEAR_CYCLES) quiet_left = ACK_CLEAR_CYCLES;
        if (quiet_left > 0) quiet_left--;
        in_reset = 1;
        replaced = FACT_NO;
        pending = FACT_YES;
        busy_left = 0;
        settle_left = SETTLE_CYCLES;
        cycle = 0;
        load_cycle = -1;
        commit_seen = 0;
        clear_seen = 0;
        last_commit = 0;
        last_load = 0;
        return;
      end

      // Defaults not timed after a short reset
      if (in_reset && quiet_left > SETTLE_CYCLES) quiet_left += 1 + TRANSFER_CYCLES;
      in_reset = 0;
      cycle++;
      ready = idle();

      // A set still unknown once the handshake is surely idle was loaded earlier
      if (ready == FACT_YES && pending == FACT_UNKNOWN) pending = FACT_NO;
      load = fact_and(pending, ready);
      if (load == FACT_YES && load_cycle < 0) load_cycle = cycle;

      // Set by a COMMIT that finds a set pending, except in the cycle that loads that set
      found = commit_seen ? fact_and(pending, fact_not(load)) : FACT_NO;
      if (found == FACT_YES) replaced = FACT_YES;
      else if (found == FACT_UNKNOWN && replaced == FACT_NO) replaced = FACT_UNKNOWN;
      if (clear_seen) replaced = FACT_NO;

      // Load when idle
      untimed = commit_seen && (pending == FACT_UNKNOWN || (pending == FACT_NO && ready != FACT_YES) ||
                                (pending == FACT_YES && ready == FACT_YES));
      if (commit_seen) pending = FACT_YES;
      else if (ready == FACT_YES) pending = FACT_NO;
      else if (ready == FACT_UNKNOWN && pending == FACT_YES) pending = FACT_UNKNOWN;
      if (settle_left > 0) settle_left--;
      if (busy_left > 0) busy_left--;
      if (quiet_left > 0) quiet_left--;
      if (load == FACT_YES) begin
        busy_left = LOAD_BUSY_CYCLES;
        quiet_left = TRANSFER_CYCLES;
      end

      // An untimed set leaves once the transfer ahead of it is over
      if (untimed) quiet_left += 1 + TRANSFER_CYCLES;
      last_commit = commit_seen;
      last_load = load == FACT_YES;
      commit_seen = 0;
      clear_seen = 0;
    endfunction

    // Learn from bit 0 of a STATUS read whose address phase was the last cycle stepped
    // Bit 0 clear with no COMMIT in that cycle leaves nothing pending, whichever cycle it shows.
    function void observe_status(bit [31:0] seen);
      if (!seen[0] && !last_commit && pending == FACT_UNKNOWN) pending = FACT_NO;
    endfunction

    // Check bit 2 of the same read
    function string check_status(bit [31:0] seen);
      if (seen[31:3] != 0) return $sformatf("STATUS reads 0x%08h, bits 31:3 must be 0", seen);
      if (replaced == FACT_UNKNOWN) begin
        unknown_reads++;
        replaced = seen[2] ? FACT_YES : FACT_NO;
        return "";
      end
      if (seen[2] != (replaced == FACT_YES))
        return $sformatf("STATUS reads 0x%08h in cycle %0d after the fabric reset release, bit 2 (commit replaced) expected %s",
                         seen, cycle, fact_text(replaced));
      return "";
    endfunction
  endclass

endpackage

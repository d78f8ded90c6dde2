// Hooghly-DBF 512 top-level testbench

`timescale 1ns/1ps

module dbf512_tb;
  import dbf_model_pkg::*;
  import dbf512_model_pkg::*;

  localparam int HELD_LIMIT = 512;
  localparam int PIPELINE_SLACK = 48;
  localparam int SWEEP_CYCLES = 512;
  localparam int READY_DEADLINE = 600;
  localparam real ROTATION_TOLERANCE = 4.0;
  localparam real RATED_MPAIRS = 76.8;
  localparam int SNAPSHOT_LAG = 40;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_COMMIT = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_LOOP_GAIN = 12'h010;
  localparam bit [11:0] REG_LOOP_THRESHOLD = 12'h014;
  localparam bit [11:0] REG_RESEED_THRESHOLD = 12'h018;
  localparam bit [11:0] REG_DETECT_THRESHOLD = 12'h01C;
  localparam bit [11:0] REG_SWATH0_GATE = 12'h020;
  localparam bit [11:0] REG_SWATH1_GATE = 12'h024;
  localparam bit [11:0] REG_SEGMENTS = 12'h030;
  localparam bit [11:0] REG_DISCARDS = 12'h034;
  localparam bit [11:0] REG_RESEEDS = 12'h038;
  localparam bit [11:0] REG_DETECTIONS = 12'h03C;

  // Ports
  logic beam_clk = 0;
  logic fabric_clk = 0;
  logic beam_rst_n = 1;
  logic fabric_rst_n = 1;
  logic in_valid = 0;
  wire in_ready;
  logic [47:0] in_data = 0;
  logic [8:0] in_beam = 0;
  logic in_swath = 0;
  logic [7:0] in_segment = 0;
  wire cb_valid;
  logic cb_ready = 0;
  wire [47:0] cb_data;
  wire [8:0] cb_beam;
  wire cb_swath;
  wire [7:0] cb_segment;
  wire cb_last;
  wire det_valid;
  logic det_ready = 0;
  wire [63:0] det_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 0;
  logic ahb_hmastlock = 0;
  logic ahb_hready = 1;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  dbf512 dut (
    .beam_clk(beam_clk),
    .fabric_clk(fabric_clk),
    .beam_rst_n(beam_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_beam(in_beam),
    .in_swath(in_swath),
    .in_segment(in_segment),
    .cb_valid(cb_valid),
    .cb_ready(cb_ready),
    .cb_data(cb_data),
    .cb_beam(cb_beam),
    .cb_swath(cb_swath),
    .cb_segment(cb_segment),
    .cb_last(cb_last),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_list = "workload";
  string test_name = "workload";
  int seed = 1;
  real beam_period = 12.5;
  real watchdog_us = 400.0;
  real watchdog_deadline = 0.0;
  int failures = 0;
  string trace_text;
  int trace_swath = -1;
  int trace_beam = -1;
  int trace_segment = -1;
  int failure_limit = 8;
  dbf512_model model;
  random_source stimulus;
  random_source stall_random;

  // Drive both resets low just after time 0 so that asynchronous resets see an edge
  initial begin
    #0.5;
    beam_rst_n = 0;
    fabric_rst_n = 0;
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", beam_period));
    forever #(beam_period / 2.0) beam_clk = ~beam_clk;
  end

  initial begin
    #3.1;
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  // Reporting
  longint beam_cycle = 0;

  function automatic void note(string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endfunction

  bit stopping = 0;

  function automatic void fail(string text);
    if (stopping) return;
    failures++;
    $display("[%9.3f us] BENCH FAIL (beam cycle %0d): %s", $realtime / 1000.0, beam_cycle, text);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", failures);
      stopping = 1;
      $finish;
    end
  endfunction

  // Beam-side state shared with the tests
  typedef struct {
    bit [47:0] data;
    int swath;
    int beam;
    int segment;
    int gap;
  } source_item_t;

  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_BURSTS} ready_policy_t;

  source_item_t source_queue [$];
  source_item_t offer;
  bit offering = 0;
  int pace = 25;
  longint pace_slot = 0;
  ready_policy_t cb_policy = READY_ALWAYS;
  ready_policy_t det_policy = READY_ALWAYS;
  int cb_percent = 50;
  int det_percent = 50;
  int cb_burst_left = 0;
  int det_burst_left = 0;
  bit cb_burst_level = 1;
  bit det_burst_level = 1;

  int beam_reset_request = 16;
  bit beam_up = 0;
  longint beam_up_cycle = 0;
  bit ready_late_reported = 0;
  longint beam_assert_cycle = 0;
  longint beam_release_cycle = 0;
  longint fabric_release_cycle = 0;
  bit fabric_is_up = 0;

  config_t active_sets [$];

  longint accepted_total = 0;
  longint held_peak = 0;
  longint entering_discard = 0;
  longint window_start_pair = -1;
  longint window_end_pair = -1;
  real window_start_time = 0.0;
  real window_end_time = 0.0;
  real rotation_worst = 0.0;
  longint pairs_checked = 0;
  longint detections_checked = 0;
  int found_checked = 0;

  // Per-segment captures for the loop and rate runs
  int capture_index = -1;
  int capture_segment = -1;
  real captured_rotation [PAIRS];
  segment_record watched [$];
  bit [47:0] observed_pairs [int][PAIRS];
  bit [63:0] observed_detections [int];
  bit keep_watched = 1;
  bit keep_observed = 1;
  bit note_detections = 1;
  bit alternate_beam = 0;

  bit last_cb_valid = 0;
  bit last_cb_taken = 0;
  bit [66:0] last_cb_bundle = 0;
  bit last_det_valid = 0;
  bit last_det_taken = 0;
  bit [63:0] last_det_bundle = 0;

  function automatic int segment_key(int swath, int beam, int segment);
    return state_index(swath, beam) * 256 + segment;
  endfunction

  function automatic real wrap_turns(real value);
    return value - $floor(value + 0.5);
  endfunction

  function automatic real angle_turns(real re, real im);
    if (re == 0.0 && im == 0.0) return 0.0;
    return $atan2(im, re) / 6.283185307179586;
  endfunction

  // Compare a corrected pair with an exact rotation of its input
  function automatic void check_rotation(segment_record record, int pair, bit [47:0] data);
    real angle = -real'(record.hypotheses[0].phases[pair]) / 1048576.0 * 6.283185307179586;
    real c = $cos(angle);
    real s = $sin(angle);
    real exact [4];
    longint seen [4];
    exact[0] = record.ai[pair] * c - record.aq[pair] * s;
    exact[1] = record.ai[pair] * s + record.aq[pair] * c;
    exact[2] = record.bi[pair] * c - record.bq[pair] * s;
    exact[3] = record.bi[pair] * s + record.bq[pair] * c;
    seen[0] = sext(data[47:36], 12);
    seen[1] = sext(data[35:24], 12);
    seen[2] = sext(data[23:12], 12);
    seen[3] = sext(data[11:0], 12);
    for (int i = 0; i < 4; i++) begin
      real bounded = exact[i] > 2047.0 ? 2047.0 : (exact[i] < -2047.0 ? -2047.0 : exact[i]);
      real error = bounded - real'(seen[i]);
      if (error < 0.0) error = -error;
      if (error > rotation_worst) rotation_worst = error;
      if (error > ROTATION_TOLERANCE)
        fail($sformatf("%s pair %0d component %0d is %0d, exact rotation by %0d gives %.2f",
                       model.tag_text(record), pair, i, seen[i], record.hypotheses[0].phases[pair], bounded));
    end
  endfunction

  function automatic bit take_ready(ready_policy_t policy, int percent, ref int burst_left,
                                    ref bit burst_level, input bit previous);
    case (policy)
      READY_LOW: return 0;
      READY_RANDOM: return stall_random.below(100) < percent;
      READY_TOGGLE: return !previous;
      READY_BURSTS: begin
        if (burst_left <= 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? stall_random.between(20, 400) : stall_random.between(300, 2500);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1;
    endcase
  endfunction

  // Drive and monitor the beam side
  // Inputs change at the falling edge, where the bench also decides what the next rising edge
  // transfers, so that no rising edge races the bench in RTL or in a netlist.
  always @(negedge beam_clk) begin
    bit sample_in_ready, sample_cb_valid, sample_det_valid;
    bit [66:0] cb_bundle;
    bit [63:0] det_bundle;
    bit cb_taken, det_taken;
    longint since;
    beam_cycle++;

    // Apply a requested beam reset
    if (beam_reset_request > 0) begin
      if (beam_rst_n !== 1'b0) begin
        beam_rst_n = 0;
        beam_assert_cycle = beam_cycle;
        model.reset();
        fabric_side.beam_reset();
        entering_discard = 0;
        beam_up = 0;
        note("beam reset asserted");
      end
      beam_reset_request--;
      if (beam_reset_request == 0) begin
        beam_rst_n = 1;
        beam_release_cycle = beam_cycle;
        ready_late_reported = 0;
        note("beam reset released");
      end
    end

    sample_in_ready = in_ready;
    sample_cb_valid = cb_valid;
    sample_det_valid = det_valid;
    cb_bundle = {cb_data, cb_swath, cb_beam, cb_segment, cb_last};
    det_bundle = det_data;

    // Check the handshakes in and after reset
    if (beam_rst_n !== 1'b1) begin
      if (beam_cycle - beam_assert_cycle >= 2 && (sample_in_ready !== 1'b0 || sample_cb_valid !== 1'b0 || sample_det_valid !== 1'b0))
        fail($sformatf("in beam reset: in_ready %b cb_valid %b det_valid %b, all must be 0",
                       sample_in_ready, sample_cb_valid, sample_det_valid));
    end else if (!beam_up) begin
      since = beam_cycle - beam_release_cycle;
      if (sample_cb_valid !== 1'b0 || sample_det_valid !== 1'b0)
        fail($sformatf("cb_valid %b det_valid %b after beam reset release, before in_ready rose",
                       sample_cb_valid, sample_det_valid));
      if (sample_in_ready === 1'b1) begin
        if (since < SWEEP_CYCLES + (scan_mode ? 0 : 2))
          fail($sformatf("in_ready rose %0d cycles after beam reset release, inside the clear sweep", since));
        beam_up = 1;
        beam_up_cycle = beam_cycle;
        fabric_side.beam_ready();
        note($sformatf("in_ready rose %0d cycles after beam reset release", since));
      end else if (fabric_is_up && !ready_late_reported && beam_cycle - (beam_release_cycle > fabric_release_cycle ? beam_release_cycle : fabric_release_cycle) > READY_DEADLINE) begin
        fail($sformatf("in_ready still 0 %0d cycles after beam reset release with a configuration available", since));
        ready_late_reported = 1;
      end
    end else begin
      // A discarded partial segment still counts while the pair that ends it is in the input register
      if (sample_in_ready !== 1'b1 && model.held_bound() + entering_discard < HELD_LIMIT)
        fail($sformatf("in_ready is 0 with at most %0d pairs held", model.held_bound() + entering_discard));
      if (last_cb_valid && !last_cb_taken && (sample_cb_valid !== 1'b1 || cb_bundle !== last_cb_bundle))
        fail($sformatf("corrected pair changed before its transfer (valid %b, %017h to %017h)",
                       sample_cb_valid, last_cb_bundle, cb_bundle));
      if (last_det_valid && !last_det_taken && (sample_det_valid !== 1'b1 || det_bundle !== last_det_bundle))
        fail($sformatf("detection changed before its transfer (valid %b, %016h to %016h)",
                       sample_det_valid, last_det_bundle, det_bundle));
    end

    // Offer the next pair
    if (beam_rst_n === 1'b1 || offering) begin
      if (!offering && source_queue.size() > 0) begin
        bit slot;
        slot = ((pace_slot + 1) * pace) / 25 > (pace_slot * pace) / 25;
        if (source_queue[0].gap > 0) source_queue[0].gap--;
        else if (slot) begin
          offer = source_queue.pop_front();
          offering = 1;
        end
      end
      pace_slot++;
    end
    in_valid = offering;
    if (offering) begin
      in_data = offer.data;
      in_swath = offer.swath[0];
      in_beam = offer.beam[8:0];
      in_segment = offer.segment[7:0];
    end

    // Drive the ready inputs
    if (beam_cycle < 4) begin
      cb_ready = 0;
      det_ready = 0;
    end else begin
      cb_ready = take_ready(cb_policy, cb_percent, cb_burst_left, cb_burst_level, cb_ready);
      det_ready = take_ready(det_policy, det_percent, det_burst_left, det_burst_level, det_ready);
    end

    if (beam_up && model.held_bound() > held_peak) held_peak = model.held_bound();

    // Record the transfers of the next rising edge
    cb_taken = 0;
    det_taken = 0;
    entering_discard = 0;
    if (beam_rst_n === 1'b1) begin
      if (in_valid && sample_in_ready === 1'b1) begin
        longint discarded_before;
        discarded_before = model.discarded_pairs;
        if (model.held_bound() >= HELD_LIMIT + PIPELINE_SLACK)
          fail($sformatf("pair accepted with %0d pairs not yet delivered; the buffer holds %0d",
                         model.held_bound(), HELD_LIMIT));
        void'(model.accept(offer.swath, offer.beam, offer.segment, offer.data, active_sets, beam_cycle));
        entering_discard = model.discarded_pairs - discarded_before;
        offering = 0;
        accepted_total++;
        if (accepted_total == window_start_pair) window_start_time = $realtime;
        if (accepted_total == window_end_pair) window_end_time = $realtime;
      end
      if (sample_cb_valid === 1'b1 && cb_ready) begin
        segment_record record;
        int pair;
        string message;
        cb_taken = 1;
        message = model.check_pair(cb_swath, cb_beam, cb_segment, cb_last, cb_data, record, pair);
        if (message != "") fail(message);
        else begin
          pairs_checked++;
          check_rotation(record, pair, cb_data);
          if (record.index == capture_index && record.segment == capture_segment)
            captured_rotation[pair] = wrap_turns(angle_turns(sext(cb_data[47:36], 12), sext(cb_data[35:24], 12)) -
                                                 angle_turns(record.ai[pair], record.aq[pair]));
          if (keep_observed) observed_pairs[segment_key(record.swath, record.beam, record.segment)][pair] = cb_data;
          if (pair == PAIRS - 1 && keep_watched) watched.push_back(record);
          if (record.swath == trace_swath && record.beam == trace_beam && record.segment == trace_segment)
            note($sformatf("trace pair %0d phase %0d increment %0d correction %0d magnitude %0d taps %0d %0d",
                           pair, record.hypotheses[0].phases[pair], record.hypotheses[0].increments[pair],
                           record.hypotheses[0].corrections[pair], record.hypotheses[0].residual_magnitude[pair],
                           record.hypotheses[0].taps_i[pair], record.hypotheses[0].taps_q[pair]));
        end
      end
      if (sample_det_valid === 1'b1 && det_ready) begin
        segment_record record;
        string message;
        det_taken = 1;
        message = model.check_detection(det_data, record);
        if (message != "") fail(message);
        else begin
          detections_checked++;
          found_checked += det_data[63];
          if (keep_observed) observed_detections[segment_key(record.swath, record.beam, record.segment)] = det_data;
          if (note_detections && (det_data[63] || test_name == "detect"))
            note($sformatf("detection %s%s", model.detection_text(det_data),
                           record.hypotheses[0].ties > 0 ? $sformatf(", %0d later crossings tie", record.hypotheses[0].ties) : ""));
        end
      end
    end
    last_cb_valid = beam_rst_n === 1'b1 && sample_cb_valid === 1'b1;
    last_cb_taken = cb_taken;
    last_cb_bundle = cb_bundle;
    last_det_valid = beam_rst_n === 1'b1 && sample_det_valid === 1'b1;
    last_det_taken = det_taken;
    last_det_bundle = det_bundle;
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    bit [1:0] trans;
    bit select;
    bit ready;
    bit taken;
    int expect_replaced;
    int expect_pending;
    string label;
  } ahb_op_t;

  bit [31:0] shadow [16];
  int fabric_reset_cycles = 0;
  bit fabric_checks_on = 0;
  commit_path fabric_side = new();

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.trans = 2'b10;
    op.select = 1;
    op.ready = 1;
    op.taken = 0;
    op.expect_replaced = -1;
    op.expect_pending = -1;
    op.label = "";
    return op;
  endfunction

  // Read STATUS, optionally expecting bit 2 (commit replaced) and bit 0 (pending)
  function automatic ahb_op_t status_read(string label, int replaced = -1, int pending = -1);
    ahb_op_t op = ahb_op(0, REG_STATUS);
    op.label = label;
    op.expect_replaced = replaced;
    op.expect_pending = pending;
    return op;
  endfunction

  function automatic bit [31:0] register_mask(int word);
    case (word)
      4: return 32'h0000_070F;
      5: return 32'h0000_7FFF;
      6: return 32'h0007_FFFF;
      7, 8, 9: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[i]) shadow[i] = 0;
    shadow[4] = 32'h0000_0106;
    shadow[5] = 64;
    shadow[6] = 4096;
    shadow[7] = 128;
    shadow[8] = 32'h0000_FF00;
    shadow[9] = 32'h0000_FF00;
  endfunction

  function automatic config_t shadow_config();
    config_t settings;
    settings.loop_shift = shadow[4][3:0];
    settings.loop_mant = shadow[4][10:8];
    settings.loop_threshold = shadow[5][14:0];
    settings.reseed_threshold = shadow[6][18:0];
    settings.detect_threshold = shadow[7][15:0];
    settings.gate0_first = shadow[8][7:0];
    settings.gate0_last = shadow[8][15:8];
    settings.gate1_first = shadow[9][7:0];
    settings.gate1_last = shadow[9][15:8];
    return settings;
  endfunction

  function automatic bit [3:0] byte_lanes(bit [11:0] address, bit [2:0] size);
    case (size)
      0: return 4'b0001 << address[1:0];
      1: return address[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  // Update the expected register file
  function automatic void apply_write(ahb_op_t op);
    int word = op.address[11:2];
    bit [3:0] lanes = byte_lanes(op.address, op.size);
    bit [31:0] lane_mask = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    if (word >= 4 && word <= 9)
      shadow[word] = ((shadow[word] & ~lane_mask) | (op.data & lane_mask)) & register_mask(word);
    if (word == 2) fabric_side.status_write(op.data, lanes);
    if (word == 1 && lanes[0] && op.data[0]) begin
      fabric_side.commit_write();
      active_sets.push_back(shadow_config());
      note($sformatf("commit of %s", config_text(shadow_config())));
    end
  endfunction

  function automatic bit expected_read(bit [11:0] address, output bit [31:0] value);
    int word = address[11:2];
    value = 0;
    case (word)
      0: value = BLOCK_ID;
      1: value = 0;
      2: begin
        value[2] = fabric_side.replaced == FACT_YES;
        return 0;
      end
      12, 13, 14, 15: return 0;
      4, 5, 6, 7, 8, 9: value = shadow[word];
      default: value = 0;
    endcase
    return 1;
  endfunction

  // Run transfers back to back, optionally releasing the fabric reset with the first
  // Every batch runs in the one process below and the caller waits for it. Called in place, the
  // transfer loop would be compiled once for every call site.
  ahb_op_t ahb_batch [$];
  bit ahb_batch_release = 0;
  int ahb_requested = 0;
  int ahb_served = 0;

  task automatic ahb_run(ref ahb_op_t ops [$], input bit release_reset = 0);
    int ticket;
    wait (ahb_served == ahb_requested);
    ahb_batch = ops;
    ahb_batch_release = release_reset;
    ticket = ++ahb_requested;
    wait (ahb_served == ticket);
    ops = ahb_batch;
  endtask

  initial forever begin
    int count;
    wait (ahb_requested > ahb_served);
    count = ahb_batch.size();
    for (int i = 0; i <= count; i++) begin
      @(negedge fabric_clk);
      if (i == 0 && ahb_batch_release) begin
        fabric_rst_n = 1;
        fabric_is_up = 1;
        fabric_release_cycle = beam_cycle;
        active_sets.push_back(default_config());
        note("fabric reset released with a transfer in the first cycle");
      end
      if (i > 0 && ahb_batch[i-1].taken) begin
        if (ahb_batch[i-1].write) begin
          ahb_hwdata = ahb_batch[i-1].data;
          apply_write(ahb_batch[i-1]);
        end else begin
          ahb_batch[i-1].data = ahb_hrdata;
          if (ahb_batch[i-1].address[11:2] == 2) check_status_read(ahb_batch[i-1]);
        end
      end
      if (i < count) begin
        ahb_hsel = ahb_batch[i].select;
        ahb_haddr = ahb_batch[i].address;
        ahb_htrans = ahb_batch[i].trans;
        ahb_hwrite = ahb_batch[i].write;
        ahb_hsize = ahb_batch[i].size;
        ahb_hready = ahb_batch[i].ready;
        ahb_hburst = 3'(stimulus.below(8));
        ahb_hprot = 4'(stimulus.below(16));
        ahb_hmastlock = 1'(stimulus.below(2));
        ahb_batch[i].taken = ahb_batch[i].select && ahb_batch[i].trans[1] && ahb_batch[i].ready && fabric_rst_n;
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 0;
        ahb_hwrite = 0;
        ahb_hready = 1;
      end
    end
    ahb_served++;
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 2);
    ahb_op_t ops [$];
    ops.push_back(ahb_op(1, address, data, size));
    ahb_run(ops);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    ahb_op_t ops [$];
    ops.push_back(ahb_op(0, address));
    ahb_run(ops);
    data = ops[0].data;
  endtask

  // Check a STATUS read against its case, else against the commit path
  function automatic void check_status_read(ahb_op_t op);
    string message;
    string prefix = op.label == "" ? "" : {op.label, ": "};
    fabric_side.observe_status(op.data);
    if (op.expect_pending >= 0 && op.data[0] !== op.expect_pending[0])
      fail($sformatf("%sSTATUS reads 0x%08h, bit 0 (pending) expected %0d", prefix, op.data, op.expect_pending));
    if (op.expect_replaced < 0) begin
      message = fabric_side.check_status(op.data);
      if (message != "") fail({prefix, message});
      return;
    end
    if (op.data[31:3] != 0 || op.data[2] !== op.expect_replaced[0])
      fail($sformatf("%sSTATUS reads 0x%08h, bit 2 (commit replaced) expected %0d", prefix, op.data, op.expect_replaced));
    if (fabric_side.replaced != (op.expect_replaced[0] ? FACT_YES : FACT_NO))
      fail($sformatf("%sthe commit path predicts bit 2 %s, the case %0d", prefix, fact_text(fabric_side.replaced),
                     op.expect_replaced));
  endfunction

  // STATUS bits 1:0 and counters are compared only where the caller knows them to be 0
  task automatic check_register(bit [11:0] address, string what, bit expect_zero = 0);
    bit [31:0] seen, expected;
    bit known;
    known = expected_read(address, expected);
    if (!known && !expect_zero) return;
    reg_read(address, seen);
    void'(expected_read(address, expected));
    if (seen !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, expected));
  endtask

  task automatic write_config(config_t settings);
    reg_write(REG_LOOP_GAIN, {21'd0, 5'd0, settings.loop_mant, 4'd0, settings.loop_shift});
    reg_write(REG_LOOP_THRESHOLD, {17'd0, settings.loop_threshold});
    reg_write(REG_RESEED_THRESHOLD, {13'd0, settings.reseed_threshold});
    reg_write(REG_DETECT_THRESHOLD, {16'd0, settings.detect_threshold});
    reg_write(REG_SWATH0_GATE, {16'd0, settings.gate0_last, settings.gate0_first});
    reg_write(REG_SWATH1_GATE, {16'd0, settings.gate1_last, settings.gate1_first});
  endtask

  // Poll STATUS until the commit has reached the beam domain
  task automatic wait_commit_done(int minimum_cycles = 0);
    bit [31:0] status;
    int polls = 0;
    repeat (minimum_cycles) @(negedge fabric_clk);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 300) begin
        fail("STATUS bits 1:0 did not return to 0 after a commit");
        break;
      end
    end while (status[1:0] != 0);
    if (active_sets.size() > 1) active_sets = active_sets[$:$];
    note($sformatf("commit complete, active set %s", config_text(active_sets[0])));
  endtask

  task automatic commit(bit wait_done = 1);
    reg_write(REG_COMMIT, 1);
    if (wait_done) wait_commit_done();
  endtask

  // Mark the data phase of a taken read
  bit read_data_phase = 0;

  always @(posedge fabric_clk)
    read_data_phase <= fabric_rst_n === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 &&
                       ahb_hready === 1'b1 && ahb_hwrite === 1'b0;

  always @(posedge fabric_clk) fabric_side.step(fabric_rst_n !== 1'b1);

  // Check the slave's responses
  always @(negedge fabric_clk) begin
    if (fabric_rst_n === 1'b0) fabric_reset_cycles++;
    else fabric_reset_cycles = 0;
    if (fabric_checks_on) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (fabric_reset_cycles >= 3 && ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata is 0x%08h in fabric reset", ahb_hrdata));
      if (fabric_rst_n === 1'b1 && !read_data_phase && ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata is 0x%08h outside the data phase of a read", ahb_hrdata));
    end
  end

  task automatic fabric_reset(int cycles, bit [11:0] first_address, bit [31:0] first_data);
    ahb_op_t ops [$];
    bit [31:0] segments_before;
    reg_read(REG_SEGMENTS, segments_before);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    fabric_is_up = 0;
    reset_shadow();
    note("fabric reset asserted");
    repeat (cycles - 1) @(negedge fabric_clk);

    // Release with a write in the first cycle, then read it back and read a counter
    ops.push_back(ahb_op(1, first_address, first_data));
    ops.push_back(ahb_op(0, first_address));
    ops.push_back(ahb_op(0, REG_SEGMENTS));
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    fabric_is_up = 1;
    fabric_release_cycle = beam_cycle;
    active_sets.push_back(default_config());
    note("fabric reset released with a transfer in the first cycle");
    ahb_hsel = ops[0].select;
    ahb_haddr = ops[0].address;
    ahb_htrans = ops[0].trans;
    ahb_hwrite = 1;
    ahb_hsize = 2;
    ops[0].taken = 1;
    @(negedge fabric_clk);
    ahb_hwdata = ops[0].data;
    apply_write(ops[0]);
    ahb_hwrite = 0;
    ahb_haddr = ops[1].address;
    @(negedge fabric_clk);
    ops[1].data = ahb_hrdata;
    ahb_haddr = ops[2].address;
    @(negedge fabric_clk);
    ops[2].data = ahb_hrdata;
    ahb_hsel = 0;
    ahb_htrans = 0;

    // Counters return to 0 in the reset and are refreshed later, so the old snapshot must not reappear
    if (ops[2].data != 0 && ops[2].data <= segments_before)
      fail($sformatf("SEGMENTS reads %0d after the fabric reset, the snapshot from before it was %0d",
                     ops[2].data, segments_before));
    if (ops[1].data !== (first_data & register_mask(first_address[11:2])))
      fail($sformatf("write in the first cycle after fabric reset: 0x%03h reads 0x%08h, expected 0x%08h",
                     first_address, ops[1].data, first_data & register_mask(first_address[11:2])));
  endtask

  // Compare the counters once the traffic has settled
  task automatic check_counters(string when);
    bit [31:0] segments, discards, reseeds, detections;
    repeat (120) @(negedge fabric_clk);
    reg_read(REG_SEGMENTS, segments);
    reg_read(REG_DISCARDS, discards);
    reg_read(REG_RESEEDS, reseeds);
    reg_read(REG_DETECTIONS, detections);
    note($sformatf("counters %s: SEGMENTS %0d DISCARDS %0d RESEEDS %0d DETECTIONS %0d", when,
                   segments, discards, reseeds, detections));
    if (segments !== (model.segments & 32'hFFFF))
      fail($sformatf("SEGMENTS reads %0d, expected %0d", segments, model.segments & 32'hFFFF));
    if (discards !== model.discards)
      fail($sformatf("DISCARDS reads %0d (0x%04h), expected %0d (0x%04h)", discards, discards,
                     model.discards, model.discards));
    if (!counter_within(reseeds, model.reseeds_low, model.reseeds_high))
      fail($sformatf("RESEEDS reads %0d, expected %s", reseeds, window_text(model.reseeds_low, model.reseeds_high)));
    if (!counter_within(detections, model.detections_low, model.detections_high))
      fail($sformatf("DETECTIONS reads %0d, expected %s", detections,
                     window_text(model.detections_low, model.detections_high)));
  endtask

  // Compare a counter modulo 2^16
  function automatic bit counter_within(bit [31:0] seen, longint low, longint high);
    if (seen[31:16] != 0) return 0;
    if (high - low >= 65536) return 1;
    return ((longint'(seen) - low) & 'hFFFF) <= high - low;
  endfunction

  function automatic string window_text(longint low, longint high);
    if (low == high) return $sformatf("0x%04h", low & 'hFFFF);
    return $sformatf("0x%04h to 0x%04h", low & 'hFFFF, high & 'hFFFF);
  endfunction

  // Record recent model counts
  typedef struct {
    longint segments_low;
    longint segments_high;
    longint discards;
  } count_sample_t;

  count_sample_t count_trail [$];

  function automatic count_sample_t count_sample();
    count_sample_t sample;
    sample.segments_low = model.delivered_detections;
    sample.segments_high = model.segments;
    sample.discards = model.discards;
    return sample;
  endfunction

  always @(negedge fabric_clk) begin
    count_trail.push_back(count_sample());
    if (count_trail.size() > SNAPSHOT_LAG) void'(count_trail.pop_front());
  end

  // SEGMENTS counts a segment when its detection is queued, which lies between the model's count of
  // delivered detections and its count of completed segments
  function automatic void count_bounds(bit [11:0] address, count_sample_t sample, ref longint low, ref longint high);
    longint lower = address == REG_SEGMENTS ? sample.segments_low : sample.discards;
    longint upper = address == REG_SEGMENTS ? sample.segments_high : sample.discards;
    if (lower < low) low = lower;
    if (upper > high) high = upper;
  endfunction

  // Read a counter while pairs arrive. The snapshot may hold any count of the last SNAPSHOT_LAG fabric cycles.
  task automatic check_live_counter(bit [11:0] address, string name, output bit [31:0] seen,
                                    output longint low, output longint high);
    low = 64'h7FFF_FFFF_FFFF_FFFF;
    high = 0;
    foreach (count_trail[i]) count_bounds(address, count_trail[i], low, high);
    reg_read(address, seen);
    count_bounds(address, count_sample(), low, high);
    if (!counter_within(seen, low, high))
      fail($sformatf("%s reads 0x%04h while pairs arrive, expected %s", name, seen, window_text(low, high)));
  endtask

  task automatic report_live_counters(string what);
    bit [31:0] segments, discards;
    longint segments_low, segments_high, discards_low, discards_high;
    check_live_counter(REG_SEGMENTS, "SEGMENTS", segments, segments_low, segments_high);
    check_live_counter(REG_DISCARDS, "DISCARDS", discards, discards_low, discards_high);
    note($sformatf("%s: SEGMENTS 0x%04h (model %s), DISCARDS 0x%04h (model %s)", what,
                   segments, window_text(segments_low, segments_high), discards, window_text(discards_low, discards_high)));
  endtask

  // Stimulus
  beam_scene scenes [int];

  function automatic beam_scene scene_of(int swath, int beam);
    int key = state_index(swath, beam);
    if (!scenes.exists(key)) begin
      beam_scene scene = new(0.0015 + 0.0009 * (beam % 7) - 0.0021 * swath, 256.0 * (1 + beam % 3) + 37.3 + 61.7 * swath);
      scene.drift = 2.0e-8 * (1 + beam % 3);
      scene.carrier = stimulus.uniform();
      scenes[key] = scene;
    end
    return scenes[key];
  endfunction

  task automatic queue_pairs(bit [47:0] pairs [PAIRS], int swath, int beam, int segment,
                             int first = 0, int count = PAIRS, int gap = 0, int spacing = 0);
    for (int k = first; k < first + count; k++) begin
      source_item_t item;
      item.data = pairs[k];
      item.swath = swath;
      item.beam = beam;
      item.segment = segment;
      item.gap = k == first ? gap : spacing;
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_segment(int swath, int beam, int segment, int gap = 0, int spacing = 0);
    bit [47:0] pairs [PAIRS];
    scene_of(swath, beam).make_segment(segment, stimulus, pairs);
    queue_pairs(pairs, swath, beam, segment, 0, PAIRS, gap, spacing);
  endtask

  // Queue both swaths interleaved by segment
  task automatic queue_survey(int first_beam, int beams, int first_segment, int segments);
    for (int s = first_segment; s < first_segment + segments; s++)
      for (int b = first_beam; b < first_beam + beams; b++) begin
        queue_segment(0, b, s);
        queue_segment(1, b, s);
      end
  endtask

  task automatic wait_source_empty(int timeout_cycles = 10000);
    longint last_total = accepted_total;
    int idle = 0;
    while (source_queue.size() > 0 || offering) begin
      @(negedge beam_clk);
      if (accepted_total != last_total) begin
        last_total = accepted_total;
        idle = 0;
      end else if (++idle > timeout_cycles) begin
        fail($sformatf("input stalled: no pair taken for %0d cycles, in_ready %b, %0d pairs held",
                       timeout_cycles, in_ready, model.held_bound()));
        break;
      end
    end
  endtask

  task automatic wait_pairs_accepted(longint count);
    while (accepted_total < count) @(negedge beam_clk);
  endtask

  task automatic wait_drained(int timeout_cycles = 20000);
    int waited = 0;
    wait_source_empty();
    while (model.pending_records() > 0) begin
      @(negedge beam_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("outputs missing: %0d segments still wait for corrected pairs, %0d for detections",
                       model.cb_queue.size(), model.det_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_beam(int cycles);
    repeat (cycles) @(negedge beam_clk);
  endtask

  task automatic wait_beam_up();
    int waited = 0;
    while (!beam_up) begin
      @(negedge beam_clk);
      waited++;
      if (waited > 20000) begin
        fail("in_ready never rose");
        break;
      end
    end
  endtask

  task automatic beam_reset(int cycles);
    beam_reset_request = cycles;
    while (beam_reset_request > 0) @(negedge beam_clk);
  endtask

  task automatic start_up(int fabric_delay = 4);
    reset_shadow();
    active_sets.delete();
    active_sets.push_back(default_config());
    repeat (fabric_delay) @(negedge fabric_clk);
    fabric_rst_n = 1;
    fabric_is_up = 1;
    fabric_release_cycle = beam_cycle;
    note("fabric reset released");
    wait_beam_up();
  endtask

  task automatic finish_test();
    wait_drained();
    wait_beam(300);
    if (model.pending_records() > 0) fail("outputs still missing at the end");
    if (width_faults > 0)
      note($sformatf("note: %0d model values outside the widths of the specification (first: %s)",
                     width_faults, width_note));
    note($sformatf("checked %0d corrected pairs and %0d detections (%0d found); largest deviation from an exact rotation %.2f LSB",
                   pairs_checked, detections_checked, found_checked, rotation_worst));
    note($sformatf("at most %0d pairs accepted and not yet delivered", held_peak));
    if (fabric_side.unknown_reads > 0)
      note($sformatf("note: %0d STATUS reads settled bit 2 after a commit that the bench could not time",
                     fabric_side.unknown_reads));
    check_counters("at the end");
  endtask

  // Reset the block and the bench between tests
  task automatic restart_bench();
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    fabric_is_up = 0;
    beam_reset_request = 16;
    model = new();
    width_faults = 0;
    width_note = "";
    source_queue.delete();
    offering = 0;
    pace = 25;
    pace_slot = 0;
    cb_policy = READY_ALWAYS;
    det_policy = READY_ALWAYS;
    cb_percent = 50;
    det_percent = 50;
    cb_burst_left = 0;
    det_burst_left = 0;
    cb_burst_level = 1;
    det_burst_level = 1;
    scan_mode = 0;
    accepted_total = 0;
    held_peak = 0;
    window_start_pair = -1;
    window_end_pair = -1;
    rotation_worst = 0.0;
    pairs_checked = 0;
    detections_checked = 0;
    found_checked = 0;
    capture_index = -1;
    capture_segment = -1;
    watched.delete();
    observed_pairs.delete();
    observed_detections.delete();
    scenes.delete();
    keep_watched = 1;
    keep_observed = 1;
    note_detections = 1;
    alternate_beam = 0;
    repeat (3) @(negedge fabric_clk);
  endtask

  // Seed the random sources from the test's name so that a test runs alike alone or in a list
  task automatic begin_test(string name);
    test_name = name;
    stimulus = new(seed * 7919 + test_name.len());
    stall_random = new(seed * 104729 + 17);
    case (test_name)
      "discards": watchdog_us = 160000 * beam_period / 1000.0;
      "beams": watchdog_us = 4500 * PAIRS * beam_period / 1000.0;
      "banks": watchdog_us = 1500.0;
      default: watchdog_us = 400.0;
    endcase
    watchdog_deadline = $realtime + watchdog_us * 1000.0;
    note($sformatf("run %s, seed %0d, beam clock %.3f ns, fabric clock 20 ns", test_name, seed, beam_period));
  endtask

  function automatic config_t make_config(int shift, int mant, int loop_threshold, int reseed_threshold,
                                          int detect_threshold, int g0_first, int g0_last,
                                          int g1_first, int g1_last);
    config_t settings;
    settings.loop_shift = shift;
    settings.loop_mant = mant;
    settings.loop_threshold = loop_threshold;
    settings.reseed_threshold = reseed_threshold;
    settings.detect_threshold = detect_threshold;
    settings.gate0_first = g0_first;
    settings.gate0_last = g0_last;
    settings.gate1_first = g1_first;
    settings.gate1_last = g1_last;
    return settings;
  endfunction

  // Build a segment from per-pair amplitude and interferometric phase
  function automatic void make_pairs(real level [PAIRS], real psi [PAIRS], real rate, real start,
                                     output bit [47:0] pairs [PAIRS]);
    real two_pi = 6.283185307179586;
    real carrier = start;
    for (int k = 0; k < PAIRS; k++) begin
      int a_i = quantize(level[k] * $cos(two_pi * carrier));
      int a_q = quantize(level[k] * $sin(two_pi * carrier));
      int b_i = quantize(level[k] * $cos(two_pi * (carrier - psi[k])));
      int b_q = quantize(level[k] * $sin(two_pi * (carrier - psi[k])));
      pairs[k] = {a_i[11:0], a_q[11:0], b_i[11:0], b_q[11:0]};
      carrier += rate;
    end
  endfunction

  function automatic int quantize(real value);
    int level = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
    if (level > 2047) level = 2047;
    if (level < -2048) level = -2048;
    return level;
  endfunction

  function automatic void record_pairs(segment_record record, output bit [47:0] pairs [PAIRS]);
    for (int k = 0; k < PAIRS; k++)
      pairs[k] = {record.ai[k][11:0], record.aq[k][11:0], record.bi[k][11:0], record.bq[k][11:0]};
  endfunction

  // Search a pair whose detector phase without rotation is exactly the given value
  function automatic bit [47:0] pair_with_phase(longint target);
    longint a_i, a_q, b_i, b_q, phase, magnitude, sign;
    sign = target < 0 ? -1 : 1;
    for (int radius = 300; radius < 1100; radius++)
      for (int offset = -60; offset <= 60; offset++) begin
        rotate(0, 1000, 0, a_i, a_q);
        rotate(0, offset, -sign * radius, b_i, b_q);
        detect_pair(gain_correct(a_i), gain_correct(a_q), gain_correct(b_i), gain_correct(b_q), phase, magnitude);
        if (phase == target) begin
          int x = offset;
          int y = -sign * radius;
          return {12'd1000, 12'd0, x[11:0], y[11:0]};
        end
      end
    fail($sformatf("no test pair found with detector phase %0d", target));
    return 0;
  endfunction

  // Rotate (x, y) by minus a quarter turn per pair index
  function automatic bit [23:0] quarter_turns(int x, int y, int index);
    int rx, ry;
    case (index % 4)
      1: begin rx = y; ry = -x; end
      2: begin rx = -x; ry = -y; end
      3: begin rx = -y; ry = x; end
      default: begin rx = x; ry = y; end
    endcase
    return {rx[11:0], ry[11:0]};
  endfunction

  function automatic segment_record find_watched(int swath, int beam, int segment);
    foreach (watched[i])
      if (watched[i].swath == swath && watched[i].beam == beam && watched[i].segment == segment) return watched[i];
    return null;
  endfunction

  task automatic report_rate(string what, longint first_pair, longint last_pair, output real rate);
    window_start_pair = first_pair;
    window_end_pair = last_pair;
    wait_pairs_accepted(last_pair);
    rate = real'(last_pair - first_pair) / ((window_end_time - window_start_time) / 1000.0);
    note($sformatf("%s: %0d pairs in %.3f us, %.2f M pairs/s", what, last_pair - first_pair,
                   (window_end_time - window_start_time) / 1000.0, rate));
  endtask

  // Queue both swaths interleaved by segment over a list of beams
  task automatic queue_beams(int beams [$], int first_segment, int segments);
    for (int s = first_segment; s < first_segment + segments; s++)
      foreach (beams[i]) begin
        queue_segment(0, beams[i], s);
        queue_segment(1, beams[i], s);
      end
  endtask

  // Measure throughput under sustained traffic
  task automatic test_workload();
    longint base;
    real rate;
    start_up();
    note("workload: beams 0, 255, 256 and 511, both swaths interleaved, segments 0 to 3, one pair per cycle");
    base = accepted_total;
    window_start_pair = base + 1024;
    window_end_pair = base + 32 * PAIRS;
    queue_beams('{0, 255, 256, 511}, 0, 4);
    wait_pairs_accepted(window_end_pair);
    rate = real'(window_end_pair - window_start_pair) / ((window_end_time - window_start_time) / 1000.0);
    $display("FIGURE throughput_mpairs_per_s %.2f", rate);
    $display("FIGURE steady_start_ns %.1f", window_start_time);
    $display("FIGURE steady_end_ns %.1f", window_end_time);
    if ((window_end_time - window_start_time) > (window_end_pair - window_start_pair) * beam_period + 0.01)
      fail($sformatf("input took %.1f ns for %0d pairs, more than one cycle a pair",
                     window_end_time - window_start_time, window_end_pair - window_start_pair));
  endtask

  // Stall the corrected-beam output
  task automatic test_cb_stall();
    longint base;
    start_up();
    base = accepted_total;
    note("cb_stall: cb_ready toggling every other cycle, beams 255 and 256");
    cb_policy = READY_TOGGLE;
    queue_survey(255, 2, 0, 4);
    wait_pairs_accepted(base + 8 * PAIRS);
    note("cb_stall: cb_ready random, one cycle in two");
    cb_policy = READY_RANDOM;
    cb_percent = 50;
    wait_drained();
    note("cb_stall: cb_ready random, three cycles in four, with random input gaps");
    cb_percent = 75;
    for (int s = 4; s < 6; s++)
      for (int b = 255; b < 257; b++)
        for (int w = 0; w < 2; w++) queue_segment(w, b, s, stimulus.below(40));
    wait_drained();

    // A lagging drain makes every segment wait for the previous one's state write-back
    note("cb_stall: six consecutive segments of one beam, cb_ready toggling every other cycle");
    cb_policy = READY_TOGGLE;
    for (int s = 0; s < 6; s++) queue_segment(1, 265, s);
  endtask

  // Stall the detection output
  task automatic test_det_stall();
    start_up();
    note("det_stall: det_ready low for long stretches, cb_ready random, beams 254 to 256");
    det_policy = READY_BURSTS;
    cb_policy = READY_RANDOM;
    cb_percent = 85;
    queue_survey(254, 3, 0, 2);
    wait_drained(40000);
    note("det_stall: det_ready random");
    det_policy = READY_RANDOM;
    det_percent = 30;
    queue_survey(254, 3, 2, 1);
  endtask

  // Send identical samples at full rate and at the rated load, 24 pairs in 25 cycles
  task automatic test_rate();
    bit [47:0] stored [int][PAIRS];
    bit [47:0] pairs [PAIRS];
    int offsets [2] = '{256, 509};
    longint base;
    real rate;
    start_up();
    note("rate: pass 1 at one pair per cycle, outputs always ready, beams 0 to 2");
    base = accepted_total;
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 3; b++)
        for (int w = 0; w < 2; w++) begin
          scene_of(w, b).make_segment(s, stimulus, pairs);
          stored[segment_key(w, b, s)] = pairs;
          queue_pairs(pairs, w, b, s);
        end
    report_rate("pass 1 input", base + 1, base + 12 * PAIRS, rate);
    if (rate < RATED_MPAIRS) fail($sformatf("rate: pass 1 took %.2f M pairs/s, below the rated %.1f", rate, RATED_MPAIRS));
    wait_drained();

    note("rate: pass 2 with the same samples on beams 256 to 258 at 76.8 M pairs/s, cb_ready random 49 cycles in 50, det_ready random");
    pace = 24;
    cb_policy = READY_RANDOM;
    cb_percent = 98;
    det_policy = READY_RANDOM;
    det_percent = 40;
    base = accepted_total;
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 3; b++)
        for (int w = 0; w < 2; w++) queue_pairs(stored[segment_key(w, b, s)], w, b + offsets[0], s);
    report_rate("pass 2 input", base + 1, base + 12 * PAIRS, rate);
    if (rate < RATED_MPAIRS - 0.1)
      fail($sformatf("rate: pass 2 took %.2f M pairs/s with the outputs ready 98%% of cycles, below the rated %.1f",
                     rate, RATED_MPAIRS));
    wait_drained();

    note("rate: pass 3 with the same samples on beams 509 to 511 at 76.8 M pairs/s, cb_ready random 7 cycles in 10, det_ready random");
    cb_percent = 70;
    base = accepted_total;
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 3; b++)
        for (int w = 0; w < 2; w++) queue_pairs(stored[segment_key(w, b, s)], w, b + offsets[1], s);
    report_rate("pass 3 input", base + 1, base + 12 * PAIRS, rate);
    wait_drained();

    // Compare the passes pair for pair, the detections without their beam bits
    foreach (offsets[o]) begin
      int mismatches = 0;
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 3; b++)
          for (int w = 0; w < 2; w++) begin
            int first = segment_key(w, b, s);
            int second = segment_key(w, b + offsets[o], s);
            for (int k = 0; k < PAIRS; k++)
              if (observed_pairs[first][k] !== observed_pairs[second][k]) mismatches++;
            if ({observed_detections[first][63:51], observed_detections[first][49], observed_detections[first][40:0]} !==
                {observed_detections[second][63:51], observed_detections[second][49], observed_detections[second][40:0]})
              mismatches++;
          end
      if (mismatches > 0) fail($sformatf("rate: %0d outputs differ between pass 1 and pass %0d", mismatches, o + 2));
      else note($sformatf("rate: passes 1 and %0d gave identical corrected pairs and detections", o + 2));
    end
    pace = 25;
  endtask

  // Reset the beam domain in mid-traffic
  task automatic test_beam_reset();
    longint base;
    bit [31:0] prior, during_first, during_second;
    start_up();
    note("beam_reset: beams 0, 300 and 511, both swaths, segments 0 and 1");
    base = accepted_total;
    queue_beams('{0, 300, 511}, 0, 2);
    wait_pairs_accepted(base + 5 * PAIRS + 100);
    reg_read(REG_SEGMENTS, prior);
    note($sformatf("beam_reset: reset in pair 100 of the sixth segment, SEGMENTS reads %0d", prior));
    fork
      beam_reset(240);
      begin
        wait_beam(30);
        reg_read(REG_SEGMENTS, during_first);
        wait_beam(120);
        reg_read(REG_SEGMENTS, during_second);
      end
    join
    if (during_first !== during_second || during_first == 0)
      fail($sformatf("SEGMENTS read %0d and %0d during the beam reset; the last snapshot must be kept",
                     during_first, during_second));
    wait_beam(200);
    check_register(REG_SEGMENTS, "snapshot after the beam reset", 1);
    check_register(REG_DISCARDS, "snapshot after the beam reset", 1);
    check_register(REG_RESEEDS, "snapshot after the beam reset", 1);
    check_register(REG_DETECTIONS, "snapshot after the beam reset", 1);
    wait_beam_up();
    note("beam_reset: the source goes on with the rest of the segment, then segment 1 of each beam");
    wait_drained();
    check_counters("after the first reset");

    note("beam_reset: segment 2 of each beam, second reset while the last segments drain");
    queue_beams('{0, 300, 511}, 2, 1);
    wait_source_empty();
    wait_beam(150);
    beam_reset(6);
    wait_beam_up();
    note("beam_reset: segments 255, 128, 1 and 3 as the first of their beams after the reset");
    queue_segment(0, 0, 255);
    queue_segment(1, 300, 128);
    queue_segment(0, 511, 1);
    queue_segment(1, 511, 3);
  endtask

  // Reset the fabric domain in mid-traffic
  task automatic test_fabric_reset();
    longint base;
    config_t custom = make_config(5, 3, 40, 2500, 300, 1, 4, 0, 255);
    config_t lost = make_config(7, 5, 120, 9000, 2000, 0, 255, 2, 3);
    note("fabric_reset: beam domain released first, fabric held in reset for 12 us");
    start_up(600);
    if (beam_up_cycle <= fabric_release_cycle)
      fail($sformatf("in_ready rose in beam cycle %0d, before the fabric reset was released in cycle %0d",
                     beam_up_cycle, fabric_release_cycle));
    note($sformatf("fabric_reset: in_ready rose %0d cycles after the fabric reset was released",
                   beam_up_cycle - fabric_release_cycle));
    write_config(custom);
    commit();
    base = accepted_total;
    queue_survey(384, 2, 0, 4);
    wait_pairs_accepted(base + 3 * PAIRS + 50);
    note("fabric_reset: commit of a new set, then a fabric reset during its transfer");
    write_config(lost);
    reg_write(REG_COMMIT, 1);
    fabric_reset(300, REG_SWATH1_GATE, 32'h0000_1234);
    foreach (shadow[i]) check_register(12'(i * 4), "after the fabric reset");
    reg_write(REG_SWATH1_GATE, 32'h0000_FF00);
    note("fabric_reset: defaults sent to the beam domain");
    wait_commit_done(100);
    check_register(REG_ID, "after the fabric reset");
  endtask

  // Commit configuration sets in mid-traffic
  task automatic test_commit();
    longint base;
    ahb_op_t ops [$];
    config_t set_a = make_config(5, 3, 40, 2500, 300, 1, 4, 0, 255);
    config_t set_b = make_config(7, 5, 120, 9000, 2000, 0, 255, 2, 3);
    config_t set_d = make_config(4, 1, 10, 300, 60, 0, 255, 0, 255);
    start_up();
    base = accepted_total;
    queue_survey(299, 2, 0, 6);

    wait_pairs_accepted(base + 2 * PAIRS + 128);
    note("commit: new set written in mid-segment without a commit");
    write_config(set_a);

    wait_pairs_accepted(base + 5 * PAIRS + 60);
    note("commit: the same set committed in mid-segment");
    commit();

    wait_pairs_accepted(base + 9 * PAIRS + 200);
    note("commit: a second commit while the first is in transfer");
    write_config(set_b);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 30));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(0, REG_STATUS));
    ops.push_back(ahb_op(0, REG_STATUS));
    ahb_run(ops);
    if (ops[4].data !== 32'h3)
      fail($sformatf("STATUS reads 0x%08h two transfers after a commit during a transfer, expected 0x3", ops[4].data));
    wait_commit_done();
    if (active_sets[0].loop_threshold != 30) fail("commit: the newest commit must win");

    wait_pairs_accepted(base + 14 * PAIRS + 30);
    note("commit: registers written, then a beam reset before their commit");
    write_config(set_d);
    beam_reset(30);
    wait_beam_up();
    wait_pairs_accepted(accepted_total + 3 * PAIRS);
    note("commit: the written set committed after the reset");
    commit();
  endtask

  // Measure the loop delay and the noise immunity
  task automatic test_loop();
    bit [47:0] pairs [PAIRS];
    real level [PAIRS];
    real psi [PAIRS];
    real step [PAIRS];
    int delay = -1;
    segment_record noise_rec, after_rec;
    beam_scene scene;
    start_up();

    note("loop: loop delay with gain 1, threshold 500 and one strong pair at index 100");
    write_config(make_config(0, 1, 500, 4096, 128, 0, 255, 0, 255));
    commit();
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = k == 100 ? 2000.0 : 300.0;
      psi[k] = 0.0;
    end
    make_pairs(level, psi, 0.002, 0.1, pairs);
    begin
      bit [47:0] shifted [PAIRS];
      make_pairs(level, psi, 0.002, 0.15, shifted);
      pairs[100] = shifted[100];
    end
    capture_index = state_index(0, 276);
    capture_segment = 0;
    queue_pairs(pairs, 0, 276, 0);
    wait_drained();
    for (int j = 0; j + 1 < PAIRS; j++) step[j] = wrap_turns(captured_rotation[j + 1] - captured_rotation[j]);
    for (int j = 2; j + 1 < PAIRS; j++) begin
      real change = wrap_turns(step[j] - step[j - 1]);
      if (delay < 0 && (change > 0.02 || change < -0.02)) delay = j - 100;
    end
    note($sformatf("loop: the phase ramp changes at pair %0d, loop delay D = %0d pairs", delay + 100, delay));
    if (delay != LOOP_DELAY) fail($sformatf("loop delay measured as %0d pairs, the specification gives %0d", delay, LOOP_DELAY));

    note("loop: locked beam, then a segment of noise only, then the signal again");
    write_config(make_config(6, 1, 64, 19'h7FFFF, 128, 0, 255, 0, 255));
    commit();
    scene = new(0.0021, 1.0e6);
    scene.water_level = 1000.0;
    scene.noise_level = 5.0;
    for (int s = 0; s < 4; s++) begin
      scene.make_segment(s, stimulus, pairs);
      if (s == 2)
        for (int k = 0; k < PAIRS; k++) begin
          int a_i = stimulus.between(-60, 60), a_q = stimulus.between(-60, 60);
          int b_i = stimulus.between(-60, 60), b_q = stimulus.between(-60, 60);
          pairs[k] = {a_i[11:0], a_q[11:0], b_i[11:0], b_q[11:0]};
        end
      queue_pairs(pairs, 1, 286, s);
    end
    wait_drained();
    noise_rec = find_watched(1, 286, 2);
    after_rec = find_watched(1, 286, 3);
    if (noise_rec == null || after_rec == null) fail("loop: noise segment not delivered");
    else begin
      hypothesis outcome = noise_rec.hypotheses[0];
      longint largest = ((longint'(1) << 19) * outcome.settings.loop_mant + (outcome.settings.loop_shift > 0 ? longint'(1) << (outcome.settings.loop_shift - 1) : 0)) >>> outcome.settings.loop_shift;
      longint bound = outcome.above_threshold * largest;
      longint moved = outcome.inc_end - outcome.inc_start;
      note($sformatf("loop: noise segment kept increment %0d, stored %0d; %0d residual magnitudes at or above the threshold, bound %0d",
                     outcome.inc_start, outcome.inc_end, outcome.above_threshold, bound));
      if (outcome.reseeded || after_rec.hypotheses[0].reseeded) fail("loop: the locked beam was re-seeded");
      if (outcome.above_threshold != 0) fail("loop: noise pairs reached the loop threshold");
      if ((moved < 0 ? -moved : moved) > bound) fail("loop: the stored increment left its bound");
    end

    note("loop: two segments with the default set, then replayed with thresholds at observed values");
    write_config(default_config());
    commit();
    for (int s = 0; s < 2; s++) queue_segment(0, 326, s);
    wait_drained();
    begin
      segment_record first = find_watched(0, 326, 0);
      segment_record second = find_watched(0, 326, 1);
      bit [47:0] replay [2][PAIRS];
      longint difference = second.estimate - sext(second.hypotheses[0].start_state.trk_inc, 19);
      longint magnitude = first.hypotheses[0].residual_magnitude[128];
      segment_record check;
      if (difference < 0) difference = -difference;
      record_pairs(first, replay[0]);
      record_pairs(second, replay[1]);

      note($sformatf("loop: re-seed threshold equal to the difference %0d between estimate and tracked increment", difference));
      write_config(make_config(6, 1, 64, difference, 128, 0, 255, 0, 255));
      commit();
      queue_pairs(replay[0], 0, 327, 0);
      queue_pairs(replay[1], 0, 327, 1);
      wait_drained();
      check = find_watched(0, 327, 1);
      if (check == null || check.hypotheses[0].reseeded) fail("loop: a difference equal to the re-seed threshold must keep the tracked state");

      note($sformatf("loop: loop threshold equal to the residual magnitude %0d of pair 128", magnitude));
      write_config(make_config(6, 1, magnitude, 4096, 128, 0, 255, 0, 255));
      commit();
      queue_pairs(replay[0], 0, 328, 0);
    end
  endtask

  // Drive full-scale input
  task automatic test_full_scale();
    bit [47:0] pairs [PAIRS];
    real level [PAIRS];
    real psi [PAIRS];
    real rates [6] = '{0.0123, 0.0625, -0.1111, 0.249, 0.26, -0.27};
    start_up();
    note("full_scale: constant-phase full-scale segments 5 to 7 of one beam");
    for (int k = 0; k < PAIRS; k++) pairs[k] = {12'h800, 12'h800, 12'h800, 12'h800};
    for (int s = 5; s < 8; s++) queue_pairs(pairs, 0, 296, s);
    for (int k = 0; k < PAIRS; k++) pairs[k] = {12'h800, 12'h800, 12'h7FF, 12'h7FF};
    for (int s = 5; s < 7; s++) queue_pairs(pairs, 1, 40, s);
    // Pair 0 of a seeded segment is not rotated, so a full-scale pair with B equal to A gives Re P = 2^23
    note("full_scale: crossing from an unrotated full-scale pair with B equal to A");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 1000.0;
      psi[k] = 0.02;
    end
    make_pairs(level, psi, 0.003, 0.1, pairs);
    pairs[0] = {12'h800, 12'h800, 12'h800, 12'h800};
    queue_pairs(pairs, 0, 303, 0);

    note("full_scale: full-scale ramps at several phase rates");
    for (int b = 0; b < 6; b++) begin
      beam_scene scene = new(rates[b], 100.0 + 150.0 * b);
      scene.water_level = 2896.0;
      scene.noise_level = 3.0;
      scene.bottom_level = 0.0;
      scene.slope = 0.02;
      scene.carrier = 0.125 * b;
      scenes[state_index(b % 2, 41 + b + 256 * (b / 3))] = scene;
    end
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 6; b++) queue_segment(b % 2, 41 + b + 256 * (b / 3), s);
  endtask

  // Place bottom crossings
  task automatic test_detect();
    bit [47:0] pairs [PAIRS];
    real level [PAIRS];
    real psi [PAIRS];
    longint base;
    start_up();
    write_config(make_config(6, 1, 64, 4096, 200, 0, 255, 0, 255));
    commit();

    note("detect: asymmetric magnitudes across a crossing, 4000 against 40 and 40 against 4000");
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < PAIRS; k++) begin
        level[k] = 60.0;
        psi[k] = k < 100 ? -0.1 : 0.1;
      end
      level[99] = s == 0 ? 1115.0 : 111.0;
      level[100] = s == 0 ? 111.0 : 1115.0;
      psi[99] = -0.0318;
      psi[100] = 0.0318;
      make_pairs(level, psi, 0.0031, 0.2 * s, pairs);
      queue_pairs(pairs, 0, 50, s);
    end

    wait_drained();
    begin
      segment_record original = find_watched(0, 50, 0);
      int amplitude = original.hypotheses[0].det_word[15:0];
      note($sformatf("detect: the same samples with the detection threshold equal to their amplitude %0d", amplitude));
      write_config(make_config(6, 1, 64, 4096, amplitude, 0, 255, 0, 255));
      commit();
      record_pairs(original, pairs);
      queue_pairs(pairs, 0, 56, 0);
      wait_drained();
      write_config(make_config(6, 1, 64, 4096, 200, 0, 255, 0, 255));
      commit();
    end

    // With 12 micro-rotations the detector phases next to a quarter turn are 16376 and 16387, and -16377 and -16387
    note("detect: detector phases just inside and just outside a quarter turn next to a crossing");
    for (int variant = 0; variant < 4; variant++) begin
      longint target = variant == 0 ? 16376 : variant == 1 ? -16377 : variant == 2 ? 16387 : -16387;
      bit [47:0] edge_pair = pair_with_phase(target);
      for (int k = 0; k < PAIRS; k++) begin
        level[k] = 500.0;
        psi[k] = target < 0 ? 0.02 : -0.02;
      end
      make_pairs(level, psi, 0.0017, 0.4, pairs);
      pairs[0] = edge_pair;
      queue_pairs(pairs, 0, 100 + variant, 0);
    end
    wait_drained();
    write_config(make_config(6, 1, 64, 0, 200, 0, 255, 0, 255));
    commit();
    for (int variant = 0; variant < 4; variant++) begin
      longint target = variant == 0 ? 16376 : variant == 1 ? -16377 : variant == 2 ? 16387 : -16387;
      bit [47:0] edge_pair = pair_with_phase(target);
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < PAIRS; k++) begin
          level[k] = 500.0;
          psi[k] = (target < 0) == (s == 0) ? 0.02 : -0.02;
        end
        make_pairs(level, psi, 0.0017, 0.4, pairs);
        if (s == 1) pairs[0] = edge_pair;
        queue_pairs(pairs, 1, 100 + variant, s);
      end
    end
    wait_drained();
    write_config(make_config(6, 1, 64, 4096, 200, 0, 255, 0, 255));
    commit();

    note("detect: crossing between pair 255 and pair 0 of the next segment");
    for (int s = 3; s < 5; s++) begin
      for (int k = 0; k < PAIRS; k++) begin
        level[k] = 80.0;
        psi[k] = s == 3 ? -0.1 : 0.1;
      end
      if (s == 3) begin
        level[255] = 800.0;
        psi[255] = -0.02;
      end else begin
        level[0] = 900.0;
        psi[0] = 0.03;
      end
      make_pairs(level, psi, -0.0047, 0.3 * s, pairs);
      queue_pairs(pairs, 1, 307, s);
    end

    note("detect: the same boundary with no predecessor (segment 6 after 4) and with the same number twice");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 80.0;
      psi[k] = 0.1;
    end
    level[0] = 900.0;
    psi[0] = 0.03;
    make_pairs(level, psi, -0.0047, 0.7, pairs);
    queue_pairs(pairs, 1, 307, 6);
    queue_pairs(pairs, 1, 307, 6);

    note("detect: no crossing, a crossing below the threshold, two equal crossings");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 500.0;
      psi[k] = 0.05;
    end
    make_pairs(level, psi, 0.001, 0.0, pairs);
    queue_pairs(pairs, 0, 53, 0);
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 25.0;
      psi[k] = k < 128 ? 0.05 : -0.05;
    end
    make_pairs(level, psi, 0.001, 0.256, pairs);
    queue_pairs(pairs, 0, 53, 1);
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 700.0;
      psi[k] = (k / 4) % 2 ? 0.05 : -0.05;
    end
    make_pairs(level, psi, 0.0, 0.0, pairs);
    queue_pairs(pairs, 0, 53, 2);
    wait_drained();

    // Quarter-turn steps with the increment held at -2^18 by saturation give every pair the same rotation
    note("detect: equal crossings 100 pairs apart, the earlier one must stay");
    for (int k = 0; k < PAIRS; k++) begin
      real turn = -0.01 * (k % 100);
      real side = (k % 100) < 50 ? -0.05 : 0.05;
      int values [4];
      values[0] = quantize(700.0 * $cos(6.283185307179586 * turn));
      values[1] = quantize(700.0 * $sin(6.283185307179586 * turn));
      values[2] = quantize(700.0 * $cos(6.283185307179586 * (turn - side)));
      values[3] = quantize(700.0 * $sin(6.283185307179586 * (turn - side)));
      pairs[k] = {quarter_turns(values[0], values[1], k), quarter_turns(values[2], values[3], k)};
    end
    queue_pairs(pairs, 1, 309, 9);
    wait_drained();

    // The detector still searches the first segment's last pairs when the second one enters
    note("detect: detection threshold raised between two segments drained back to back, crossing at the last pair");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 500.0;
      psi[k] = k < PAIRS - 1 ? -0.05 : 0.05;
    end
    make_pairs(level, psi, 0.0019, 0.0, pairs);
    cb_policy = READY_LOW;
    base = accepted_total;
    queue_pairs(pairs, 0, 318, 0);
    queue_pairs(pairs, 1, 318, 0);
    wait_pairs_accepted(base + 32);
    write_config(make_config(6, 1, 64, 4096, 16'hFFFF, 0, 255, 0, 255));
    commit();
    if (accepted_total >= base + PAIRS) fail("detect: the commit ended after the second segment started");
    wait_pairs_accepted(base + PAIRS + 128);
    cb_policy = READY_ALWAYS;
    wait_drained();
    write_config(make_config(6, 1, 64, 4096, 200, 0, 255, 0, 255));
    commit();

    note("detect: swath gates 2 to 3 for swath 0 and 1 to 1 for swath 1, bottom in every segment");
    write_config(make_config(6, 1, 64, 4096, 150, 2, 3, 1, 1));
    commit();
    for (int s = 0; s < 5; s++)
      for (int w = 0; w < 2; w++) begin
        for (int k = 0; k < PAIRS; k++) begin
          level[k] = 100.0 + 900.0 * $exp(-((k - 128.0) / 20.0) * ((k - 128.0) / 20.0));
          psi[k] = 0.003 * (k - 127.6 - 10 * s);
        end
        make_pairs(level, psi, 0.0013 * (1 + w), 0.0, pairs);
        queue_pairs(pairs, w, 54, s);
      end
    wait_drained();

    note("detect: detection threshold above and below every summed magnitude");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 100.0 + 3.0 * k;
      psi[k] = 0.02 * $sin(0.3 * k);
    end
    write_config(make_config(6, 1, 64, 4096, 16'hFFFF, 0, 255, 0, 255));
    commit();
    make_pairs(level, psi, 0.0021, 0.0, pairs);
    queue_pairs(pairs, 0, 60, 0);
    queue_pairs(pairs, 1, 60, 0);
    wait_drained();
    write_config(make_config(6, 1, 64, 4096, 0, 0, 255, 0, 255));
    commit();
    queue_pairs(pairs, 0, 61, 0);
    queue_pairs(pairs, 1, 61, 0);
  endtask

  // Vary segment order and framing
  task automatic test_order();
    bit [47:0] pairs [PAIRS];
    real level [PAIRS];
    real psi [PAIRS];
    int order [10] = '{0, 1, 3, 4, 4, 5, 254, 255, 0, 1};
    start_up();
    note("order: four consecutive segments of one beam and swath");
    for (int s = 0; s < 4; s++) queue_segment(0, 7, s);

    note("order: tag changes inside segments (beam bit 8 alone, swath, segment) and a single stray pair");
    scene_of(0, 8).make_segment(0, stimulus, pairs);
    queue_pairs(pairs, 0, 8, 0, 0, 100);
    queue_segment(0, 264, 0);
    scene_of(0, 9).make_segment(1, stimulus, pairs);
    queue_pairs(pairs, 0, 9, 1, 0, 200);
    queue_segment(1, 9, 1);
    scene_of(1, 9).make_segment(2, stimulus, pairs);
    queue_pairs(pairs, 1, 9, 2, 0, 255);
    queue_segment(1, 9, 130);
    scene_of(0, 10).make_segment(0, stimulus, pairs);
    queue_pairs(pairs, 0, 10, 0, 0, 1);
    queue_segment(0, 10, 1);

    note("order: segment numbers 0 1 3 4 4 5 254 255 0 1 on one beam, one idle input cycle between pairs");
    foreach (order[i]) queue_segment(1, 511, order[i], 0, 1);

    note("order: 512 pairs with one tag form two segments");
    queue_segment(0, 12, 5);
    queue_segment(0, 12, 5);
    wait_drained();

    // Back to back, so each estimate ends while the next segment's sum builds up
    note("order: a segment with zero A samples, a ramp, then a segment whose first 64 A samples are zero");
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 600.0;
      psi[k] = 0.1;
    end
    make_pairs(level, psi, 0.004, 0.2, pairs);
    for (int k = 0; k < PAIRS; k++) pairs[k][47:24] = 0;
    queue_pairs(pairs, 0, 14, 0);
    queue_segment(0, 15, 0);
    make_pairs(level, psi, -0.003, 0.6, pairs);
    for (int k = 0; k < 64; k++) pairs[k][47:24] = 0;
    queue_pairs(pairs, 0, 16, 0);
    wait_drained();

    note("order: interleaved swaths with gaps at the input");
    for (int s = 0; s < 2; s++)
      for (int b = 255; b < 257; b++)
        for (int w = 0; w < 2; w++) queue_segment(w, b, s, stimulus.below(300));
  endtask

  // Exercise the register file and the AHB-Lite slave
  task automatic test_registers();
    ahb_op_t ops [$];
    bit [31:0] value;
    int unmapped [8] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h050, 12'h0A0, 12'h400, 12'hFFC};
    start_up();

    note("registers: identifier and defaults");
    for (int word = 0; word < 16; word++) check_register(12'(word * 4), "default", 1);

    note("registers: full-word writes, masks and reads right after writes");
    for (int word = 4; word <= 9; word++) begin
      bit [31:0] data = stimulus.next();
      ops.delete();
      ops.push_back(ahb_op(1, 12'(word * 4), 32'hFFFF_FFFF));
      ops.push_back(ahb_op(0, 12'(word * 4)));
      ops.push_back(ahb_op(1, 12'(word * 4), 32'h0));
      ops.push_back(ahb_op(0, 12'(word * 4)));
      ops.push_back(ahb_op(1, 12'(word * 4), data));
      ops.push_back(ahb_op(0, 12'(word * 4)));
      ahb_run(ops);
      if (ops[1].data !== register_mask(word)) fail($sformatf("0x%03h reads 0x%08h after writing all ones", word * 4, ops[1].data));
      if (ops[3].data !== 0) fail($sformatf("0x%03h reads 0x%08h after writing 0", word * 4, ops[3].data));
      if (ops[5].data !== (data & register_mask(word))) fail($sformatf("0x%03h reads 0x%08h after writing 0x%08h", word * 4, ops[5].data, data));
    end

    note("registers: byte and halfword writes, byte reads");
    for (int word = 4; word <= 9; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] data = stimulus.next();
        reg_write(12'(word * 4 + lane), data, 0);
        check_register(12'(word * 4), "byte write");
        ops.delete();
        ops.push_back(ahb_op(0, 12'(word * 4 + lane), 0, 0));
        ahb_run(ops);
        if (ops[0].data !== shadow[word]) fail($sformatf("byte read of 0x%03h gives 0x%08h, expected the whole word 0x%08h", word * 4 + lane, ops[0].data, shadow[word]));
      end
      for (int half = 0; half < 2; half++) begin
        reg_write(12'(word * 4 + 2 * half), stimulus.next(), 1);
        check_register(12'(word * 4), "halfword write");
      end
    end

    note("registers: unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
      check_register(12'(unmapped[i]), "unmapped");
    end
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int word = 12; word < 16; word++) reg_write(12'(word * 4), 32'hFFFF_FFFF);
    for (int word = 0; word < 16; word++) check_register(12'(word * 4), "after unmapped and read-only writes");

    note("registers: transfers that must be ignored (hsel 0, IDLE, BUSY, hready 0)");
    for (int kind = 0; kind < 4; kind++) begin
      ahb_op_t op = ahb_op(1, REG_DETECT_THRESHOLD, 32'h0000_5A5A);
      if (kind == 0) op.select = 0;
      if (kind == 1) op.trans = 2'b00;
      if (kind == 2) op.trans = 2'b01;
      if (kind == 3) op.ready = 0;
      ops.delete();
      ops.push_back(op);
      ahb_run(ops);
      check_register(REG_DETECT_THRESHOLD, "ignored transfer");
    end
    ops.delete();
    ops.push_back(ahb_op(1, REG_DETECT_THRESHOLD, 32'h0000_0101));
    ops[0].trans = 2'b11;
    ahb_run(ops);
    check_register(REG_DETECT_THRESHOLD, "SEQ transfer");

    note("registers: reads that must be ignored (hsel 0, IDLE, BUSY, hready 0) leave ahb_hrdata at 0");
    for (int kind = 0; kind < 4; kind++) begin
      ahb_op_t op = ahb_op(0, REG_ID);
      if (kind == 0) op.select = 0;
      if (kind == 1) op.trans = 2'b00;
      if (kind == 2) op.trans = 2'b01;
      if (kind == 3) op.ready = 0;
      ops.delete();
      ops.push_back(ahb_op(0, REG_ID));
      ops.push_back(op);
      ops.push_back(ahb_op(0, REG_ID));
      ahb_run(ops);
      if (ops[0].data !== BLOCK_ID || ops[2].data !== BLOCK_ID)
        fail($sformatf("ID reads 0x%08h and 0x%08h around an ignored read", ops[0].data, ops[2].data));
    end

    note("registers: COMMIT written with 0 and in its upper lanes sends nothing");
    reg_write(REG_COMMIT, 0);
    reg_write(REG_COMMIT + 1, 32'h0000_01FF, 0);
    reg_write(REG_COMMIT + 2, 32'h0001_FFFF, 1);
    wait_fabric(4);
    check_register(REG_STATUS, "no commit", 1);

    note("registers: a set built from byte writes is committed and used");
    reg_write(REG_LOOP_GAIN, 32'h0000_0003, 0);
    reg_write(REG_LOOP_GAIN + 1, 32'h0000_0200, 0);
    reg_write(REG_LOOP_THRESHOLD, 32'h0000_0030, 1);
    reg_write(REG_RESEED_THRESHOLD + 2, 32'h0001_0000, 1);
    reg_write(REG_RESEED_THRESHOLD, 32'h0000_0800, 1);
    reg_write(REG_DETECT_THRESHOLD + 1, 32'h0000_0100, 0);
    reg_write(REG_SWATH0_GATE + 1, 32'h0000_0000, 0);
    reg_write(REG_SWATH1_GATE, 32'h0000_0001, 0);
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1, 0));
    ops.push_back(ahb_op(0, REG_STATUS));
    ops.push_back(ahb_op(0, REG_STATUS));
    ahb_run(ops);
    if (ops[2].data == 0 || ops[2].data[31:2] != 0) fail($sformatf("STATUS reads 0x%08h right after a commit", ops[2].data));
    wait_commit_done();
    queue_survey(0, 2, 0, 2);
    wait_drained();

    note("registers: beam reset in scan mode, where it comes straight from the pin");
    scan_mode = 1;
    beam_reset(10);
    wait_beam_up();
    queue_survey(259, 1, 0, 1);
    wait_drained();
    scan_mode = 0;
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  // Queue single pairs with alternating tags
  task automatic queue_tag_changes(int count);
    for (int i = 0; i < count; i++) begin
      source_item_t item;
      item.data = 0;
      item.swath = 1;
      item.beam = alternate_beam ? 300 : 44;
      item.segment = 3;
      item.gap = 0;
      source_queue.push_back(item);
      alternate_beam = !alternate_beam;
    end
  endtask

  task automatic wait_discards(longint count);
    while (model.discarded_segments < count) @(negedge beam_clk);
  endtask

  // Drive DISCARDS to its limit, then clear it with a beam reset
  task automatic test_discards();
    longint checkpoints [$] = '{16384, 32768, 49152, 65000, 65535, 65700, 66300, 66900, 67600, 68400, 69200, 69900};
    longint base;
    bit [31:0] seen, expected;
    ahb_op_t ops [$];
    int cleared_at = -1;
    bit reads_ok = 1;
    start_up();

    note("discards: one segment, 67000 pairs with the tag alternating between two beams, one segment, 3000 more");
    queue_segment(0, 20, 0);
    queue_tag_changes(67000);
    queue_segment(0, 20, 1);
    queue_tag_changes(3000);
    foreach (checkpoints[i]) begin
      wait_discards(checkpoints[i]);
      report_live_counters($sformatf("discards: %0d partial segments discarded", model.discarded_segments));
    end
    wait_drained();
    check_counters("with DISCARDS at its limit");

    note("discards: beam reset in mid-traffic, the tag still alternating");
    base = accepted_total;
    queue_tag_changes(2000);
    wait_pairs_accepted(base + 1000);
    fork
      beam_reset(200);
      begin
        wait_beam(30);
        reg_read(REG_DISCARDS, seen);
        if (seen !== 32'hFFFF)
          fail($sformatf("DISCARDS reads 0x%04h in the beam reset, the last snapshot before it was 0xffff", seen));

        // Replace the source's pairs in the reset, so that the first pair after it opens a full segment
        if (offering) fail("discards: a pair is still offered in the beam reset");
        source_queue.delete();
        queue_segment(0, 21, 0);
        queue_tag_changes(3000);
        queue_segment(0, 21, 1);

        // Read back to back from the first fabric cycle after the release
        @(posedge beam_rst_n);
        for (int i = 0; i < 16; i++) ops.push_back(ahb_op(0, REG_DISCARDS));
        ahb_run(ops);
      end
    join

    // Expect the last snapshot in the first read, then 0xffff until the cleared counters arrive
    foreach (ops[i]) begin
      if (cleared_at < 0 && i > 0 && ops[i].data === 32'h0) cleared_at = i;
      expected = cleared_at < 0 ? 32'hFFFF : 32'h0;
      if (ops[i].data !== expected) begin
        fail($sformatf("read %0d after the beam reset release: DISCARDS reads 0x%04h, expected 0x%04h",
                       i, ops[i].data, expected));
        reads_ok = 0;
        break;
      end
    end
    if (reads_ok && cleared_at < 0)
      note($sformatf("discards: DISCARDS still reads 0xffff %0d fabric cycles after the release", ops.size()));
    else if (reads_ok)
      note($sformatf("discards: DISCARDS reads 0xffff in the first fabric cycle after the release, 0 from read %0d", cleared_at));

    wait_fabric(SNAPSHOT_LAG);
    note("discards: counters read in the clear sweep");
    check_register(REG_SEGMENTS, "cleared snapshot in the clear sweep", 1);
    check_register(REG_DISCARDS, "cleared snapshot in the clear sweep", 1);
    check_register(REG_RESEEDS, "cleared snapshot in the clear sweep", 1);
    check_register(REG_DETECTIONS, "cleared snapshot in the clear sweep", 1);

    // A pair not taken in the first cycle of in_ready leaves segment 0 of beam 21 short, which the outputs and counters show
    wait_beam_up();
    if (model.build == null || model.build.accept_cycle != beam_up_cycle)
      fail("discards: no pair offered in the first cycle of in_ready");
    else note("discards: pair 0 of swath 0 beam 21 segment 0 offered in the first cycle of in_ready");
    wait_discards(1000);
    report_live_counters("discards: 1000 discarded since the beam reset");
    wait_discards(2500);
    report_live_counters("discards: 2500 discarded since the beam reset");
  endtask

  // Wait until the handshake is surely idle with nothing pending
  task automatic wait_fabric_quiet();
    int waited = 0;
    while (fabric_side.idle() != FACT_YES || fabric_side.pending != FACT_NO) begin
      @(negedge fabric_clk);
      if (++waited > 4 * TRANSFER_CYCLES) begin
        fail("the configuration handshake did not become idle");
        break;
      end
    end
  endtask

  // Fabric reset released with a transfer in the first cycle
  task automatic fabric_reset_then(int cycles, ref ahb_op_t ops [$]);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    fabric_is_up = 0;
    reset_shadow();
    note($sformatf("fabric reset asserted for %0d cycles", cycles));
    repeat (cycles - 1) @(negedge fabric_clk);
    ahb_run(ops, 1);
  endtask

  // Start two commits from idle. The first set is loaded in the cycle after its COMMIT, so the
  // second set waits for the busy handshake through the data phases of the next three transfers.
  function automatic void push_pending_set(ref ahb_op_t ops [$]);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(0, REG_ID));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
  endfunction

  function automatic ahb_op_t clear_replaced();
    return ahb_op(1, REG_STATUS, 32'h0000_0004);
  endfunction

  // Exercise STATUS bit 2 (commit replaced) and the block identifier
  task automatic test_replaced();
    ahb_op_t ops [$];
    bit [31:0] value;
    longint base, during_reset;
    config_t first_set = make_config(5, 3, 40, 2500, 300, 1, 4, 0, 255);
    start_up();

    note("replaced: block identifier");
    reg_read(REG_ID, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, BLOCK_ID));
    else note($sformatf("replaced: ID reads 0x%08h, metal revision %0d, base-layer revision %0d",
                        value, value[15:8], value[7:0]));
    check_register(REG_STATUS, "STATUS after start-up", 1);

    // Set
    note("replaced: three commits, the third while the second is pending");
    write_config(first_set);
    wait_fabric_quiet();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 30));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 31));
    ops.push_back(status_read("second commit waiting", 0, 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("read right after a COMMIT that found a set pending", 1));
    ahb_run(ops);
    wait_commit_done();
    if (active_sets[0].loop_threshold != 31) fail("replaced: the newest commit must win");

    // Hold
    note("replaced: traffic and commits that find nothing pending leave the flag set");
    base = accepted_total;
    queue_survey(0, 2, 0, 2);
    wait_pairs_accepted(base + PAIRS);
    write_config(default_config());
    wait_fabric_quiet();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("commit from idle", 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("commit after the previous set was loaded", 1));
    ahb_run(ops);
    wait_commit_done();
    wait_pairs_accepted(base + 3 * PAIRS);
    check_register(REG_STATUS, "STATUS in traffic", 1);
    wait_drained();
    check_register(REG_STATUS, "STATUS after traffic", 1);

    // Clear
    note("replaced: writes of 0, of bits 0 and 1, and to other byte lanes leave the flag set");
    ops.delete();
    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0000));
    ops.push_back(status_read("after writing 0", 1));
    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0003));
    ops.push_back(status_read("after writing 1 to bits 0 and 1", 1));
    ops.push_back(ahb_op(1, REG_STATUS, 32'hFFFF_FFFB));
    ops.push_back(status_read("after writing 1 to every bit but bit 2", 1));
    ops.push_back(ahb_op(1, REG_STATUS + 1, 32'h0000_0404, 0));
    ops.push_back(status_read("after a byte write to lane 1", 1));
    ops.push_back(ahb_op(1, REG_STATUS + 2, 32'hFFFF_FFFF, 1));
    ops.push_back(status_read("after a halfword write to lanes 2 and 3", 1));
    ahb_run(ops);
    note("replaced: a byte write of 1 to bit 2 clears the flag");
    ops.delete();
    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0004, 0));
    ops.push_back(status_read("read right after the clear", 0));
    ops.push_back(status_read("second read after the clear", 0));
    ops.push_back(ahb_op(1, REG_STATUS, 32'h0000_0004));
    ops.push_back(status_read("clear of a clear flag", 0));
    ahb_run(ops);

    // Set and clear in consecutive transfers
    note("replaced: COMMIT that finds a set pending, then a clear in the next transfer");
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(clear_replaced());
    ops.push_back(status_read("set, then clear", 0));
    ahb_run(ops);
    wait_commit_done();

    note("replaced: clear, then a COMMIT that finds a set pending in the next transfer");
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(clear_replaced());
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("clear, then set", 1));
    ahb_run(ops);
    wait_commit_done();

    note("replaced: clear and COMMIT, each read in the next transfer");
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(clear_replaced());
    ops.push_back(status_read("read right after the clear", 0));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("read right after the COMMIT", 1));
    ahb_run(ops);
    wait_commit_done();

    note("replaced: COMMIT and clear, each read in the next transfer");
    reg_write(REG_STATUS, 32'h0000_0004);
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("read right after the COMMIT", 1));
    ops.push_back(clear_replaced());
    ops.push_back(status_read("read right after the clear", 0));
    ahb_run(ops);
    wait_commit_done();

    // The first set leaves in the second COMMIT's data phase
    note("replaced: two COMMITs back to back from idle, the second in the cycle that loads the first");
    wait_fabric_quiet();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT in the load cycle", 0, 1));
    ops.push_back(status_read("second set pending", 0, 1));
    ahb_run(ops);
    wait_commit_done();

    note("replaced: set written in the first cycles after a fabric reset, COMMIT in the cycle that loads the defaults");
    ops.delete();
    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 48));
    ops.push_back(ahb_op(1, REG_RESEED_THRESHOLD, 3000));
    ops.push_back(ahb_op(1, REG_DETECT_THRESHOLD, 200));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT in the cycle that loads the defaults", 0, 1));
    fabric_reset_then(20, ops);
    wait_commit_done();
    if (active_sets[0].loop_threshold != 48 || active_sets[0].detect_threshold != 200)
      fail("replaced: the set committed in the defaults' load cycle must follow them");
    queue_survey(0, 1, 6, 1);
    wait_drained();

    note("replaced: clear and COMMIT in the first two transfers after a fabric reset, in both orders");
    ops.delete();
    ops.push_back(clear_replaced());
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("clear, then COMMIT, right after the fabric reset", 1));
    fabric_reset_then(20, ops);
    wait_commit_done();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(clear_replaced());
    ops.push_back(status_read("COMMIT, then clear, right after the fabric reset", 0));
    fabric_reset_then(20, ops);
    wait_commit_done();

    // Fabric reset alone
    note("replaced: fabric reset in mid-traffic with the flag set, STATUS read in the first cycle after the release");
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("set before the fabric reset", 1));
    ahb_run(ops);
    wait_commit_done();
    base = accepted_total;
    queue_survey(0, 2, 2, 2);
    wait_pairs_accepted(base + 2 * PAIRS + 70);
    during_reset = accepted_total;
    ops.delete();
    ops.push_back(status_read("first cycle after the fabric reset release", 0, 1));
    ops.push_back(status_read("second cycle after the fabric reset release", 0, 1));
    ops.push_back(ahb_op(0, REG_ID));
    fabric_reset_then(30, ops);
    if (ops[2].data !== BLOCK_ID) fail($sformatf("ID reads 0x%08h after the fabric reset, expected 0x%08h", ops[2].data, BLOCK_ID));
    if (accepted_total <= during_reset) fail("replaced: no pair was accepted during the fabric reset");
    else note($sformatf("replaced: %0d pairs accepted during the fabric reset", accepted_total - during_reset));
    wait_commit_done();
    wait_drained();

    // Beam reset alone
    note("replaced: beam reset in mid-traffic with the flag set, STATUS read in the first fabric cycle after the release");
    wait_fabric_quiet();
    ops.delete();
    push_pending_set(ops);
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("set before the beam reset", 1));
    ahb_run(ops);
    wait_commit_done();
    base = accepted_total;
    queue_survey(0, 2, 4, 1);
    wait_pairs_accepted(base + 300);
    fork
      beam_reset(200);
      begin
        ahb_op_t during [$];
        wait_beam(30);
        during.push_back(status_read("in the beam reset", 1));
        ahb_run(during);
        @(posedge beam_rst_n);
        ops.delete();
        ops.push_back(status_read("first fabric cycle after the beam reset release", 1));
        ops.push_back(clear_replaced());
        ops.push_back(status_read("clear right after the beam reset release", 0));
        ahb_run(ops);
      end
    join
    wait_beam_up();
    check_register(REG_STATUS, "STATUS after the beam reset", 1);

    note("replaced: beam reset with the flag clear, COMMIT in the first fabric cycle after the release");
    fork
      beam_reset(100);
      begin
        @(posedge beam_rst_n);
        ops.delete();
        ops.push_back(ahb_op(1, REG_COMMIT, 1));
        ops.push_back(status_read("COMMIT right after the beam reset release, nothing pending", 0));
        ahb_run(ops);
      end
    join
    wait_beam_up();
    wait_commit_done();
  endtask

  // Read the block identifier
  task automatic test_id();
    ahb_op_t ops [$];
    bit [31:0] value;
    start_up();

    note("id: ID read as a word, as each byte and as each halfword");
    ops.push_back(ahb_op(0, REG_ID));
    for (int lane = 0; lane < 4; lane++) ops.push_back(ahb_op(0, 12'(REG_ID + lane), 0, 0));
    for (int half = 0; half < 2; half++) ops.push_back(ahb_op(0, 12'(REG_ID + 2 * half), 0, 1));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].data !== BLOCK_ID) fail($sformatf("ID read %0d reads 0x%08h, expected 0x%08h", i, ops[i].data, BLOCK_ID));
    note($sformatf("id: ID reads 0x%08h, code 0x%04h, metal revision %0d, base-layer revision %0d",
                   ops[0].data, ops[0].data[31:16], ops[0].data[15:8], ops[0].data[7:0]));

    note("id: writes to ID leave it unchanged");
    reg_write(REG_ID, 32'h0DBF_0101);
    reg_write(REG_ID + 2, 32'hFFFF_0000, 1);
    check_register(REG_ID, "ID after writes");

    note("id: ID in the first cycle after a fabric reset");
    ops.delete();
    ops.push_back(ahb_op(0, REG_ID));
    fabric_reset_then(20, ops);
    if (ops[0].data !== BLOCK_ID)
      fail($sformatf("ID reads 0x%08h in the first cycle after the fabric reset, expected 0x%08h", ops[0].data, BLOCK_ID));
    wait_commit_done();

    note("id: ID during a beam reset");
    fork
      beam_reset(100);
      begin
        wait_beam(20);
        reg_read(REG_ID, value);
        if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h in a beam reset, expected 0x%08h", value, BLOCK_ID));
      end
    join
    wait_beam_up();
    queue_beams('{0, 511}, 0, 1);
  endtask

  // Put a COMMIT in each of the first cycles after a fabric reset, and in a load cycle in traffic
  // The first transfer after the release has its address phase in cycle 1 and its data phase in
  // cycle 2. The defaults are loaded in cycle 5, where a COMMIT's data phase leaves the flag clear.
  task automatic test_flag_reset();
    ahb_op_t ops [$];
    int expected [6] = '{1, 1, 1, 0, 0, 0};
    longint base;
    start_up();

    for (int issue = 1; issue <= 6; issue++) begin
      int data_cycle = issue + 1;
      note($sformatf("flag_reset: fabric reset, COMMIT in cycle %0d after the release, data phase in cycle %0d%s",
                     issue, data_cycle, data_cycle == SETTLE_CYCLES + 1 ? " (load cycle)" : ""));
      ops.delete();
      // A read shows bit 0 of its address or its data phase, so the read in the load cycle is left open
      for (int cycle = 1; cycle < issue; cycle++)
        ops.push_back(status_read($sformatf("read in cycle %0d after the fabric reset release", cycle), 0,
                                  cycle < SETTLE_CYCLES + 1 ? 1 : -1));
      ops.push_back(ahb_op(1, REG_COMMIT, 1));
      ops.push_back(status_read($sformatf("COMMIT with its data phase in cycle %0d after the fabric reset release", data_cycle),
                                expected[issue - 1]));
      fabric_reset_then(20, ops);
      wait_commit_done();
      if (fabric_side.load_cycle != SETTLE_CYCLES + 1)
        fail($sformatf("flag_reset: the bench placed the defaults' load in cycle %0d", fabric_side.load_cycle));
    end

    note("flag_reset: traffic on beams 1 and 257, then COMMITs timed against the load cycle");
    base = accepted_total;
    queue_beams('{1, 257}, 0, 3);
    wait_pairs_accepted(base + PAIRS);

    // The first COMMIT finds the handshake idle, so its set is loaded in the next cycle
    note("flag_reset: two COMMITs back to back from idle, the second in the load cycle of the first");
    wait_fabric_quiet();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT in the load cycle in traffic", 0, 1));
    ops.push_back(status_read("second set still pending", 0, 1));
    ahb_run(ops);
    wait_commit_done();

    note("flag_reset: three COMMITs back to back from idle, the third replacing the second");
    wait_fabric_quiet();
    ops.delete();
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT in the load cycle, read in the next", 0, 1));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT after the load cycle with a set pending", 1, 1));
    ahb_run(ops);
    wait_commit_done();
    reg_write(REG_STATUS, 32'h0000_0004);
    check_register(REG_STATUS, "STATUS after the clear", 1);

    note("flag_reset: COMMIT in the load cycle right after a fabric reset, in traffic");
    ops.delete();
    ops.push_back(ahb_op(1, REG_DETECT_THRESHOLD, 150));
    ops.push_back(status_read("read in cycle 2 after the fabric reset release", 0, 1));
    ops.push_back(ahb_op(1, REG_LOOP_THRESHOLD, 48));
    ops.push_back(ahb_op(1, REG_COMMIT, 1));
    ops.push_back(status_read("COMMIT in the defaults' load cycle", 0, 1));
    fabric_reset_then(20, ops);
    wait_commit_done();
    if (active_sets[0].loop_threshold != 48 || active_sets[0].detect_threshold != 150)
      fail("flag_reset: the set committed in the defaults' load cycle must follow them");
    wait_drained();
    queue_beams('{1, 257}, 3, 1);
  endtask

  // Make a segment whose crossing to the next one lies between its pair 255 and the next pair 0
  // The sign of the interferometric phase alternates from segment to segment, so no crossing lies inside one.
  function automatic void boundary_segment(real start, real rate, int round, output bit [47:0] pairs [PAIRS]);
    real level [PAIRS];
    real psi [PAIRS];
    real sign = round % 2 ? 1.0 : -1.0;
    for (int k = 0; k < PAIRS; k++) begin
      level[k] = 80.0;
      psi[k] = 0.1 * sign;
    end
    level[0] = 900.0;
    psi[0] = 0.03 * sign;
    level[PAIRS - 1] = 800.0;
    psi[PAIRS - 1] = 0.02 * sign;
    make_pairs(level, psi, rate, start, pairs);
  endfunction

  // Feed a round of segments, one for every beam of both swaths, swaths alternating
  task automatic beams_round(int round, ref real start [STATE_INDICES], ref real rate [STATE_INDICES]);
    bit [47:0] pairs [PAIRS];
    for (int b = 0; b < BEAMS; b++)
      for (int w = 0; w < 2; w++) begin
        int index = state_index(w, b);
        while (source_queue.size() > 2 * PAIRS) @(negedge beam_clk);
        boundary_segment(start[index], rate[index], round, pairs);
        queue_pairs(pairs, w, b, round);
        start[index] += PAIRS * rate[index];
      end
    wait_drained();
  endtask

  // Compare the model's counts of one round with what the round was built to show
  task automatic beams_expect(string what, int round, longint reseeds_before, longint found_before,
                              int reseeds, int found);
    longint seeded = model.reseeds_low - reseeds_before;
    longint with_detection = model.detections_low - found_before;
    note($sformatf("beams: round %0d (%s): %0d of %0d segments seeded, %0d with a detection", round, what,
                   seeded, STATE_INDICES, with_detection));
    if (model.reseeds_low != model.reseeds_high || model.detections_low != model.detections_high)
      fail($sformatf("beams: round %0d left the model more than one outcome", round));
    if (seeded != reseeds || with_detection != found)
      fail($sformatf("beams: round %0d was built for %0d seeded and %0d detections, the model gives %0d and %0d",
                     round, reseeds, found, seeded, with_detection));
  endtask

  // Carry segments on every beam of both swaths
  // In round 1 half the state indices carry their tracking state over. The other half change their
  // phase rate and turn the carrier a quarter turn, so they seed from an estimate that holds the
  // stored segment-end sample. Every segment of round 1 finds its crossing from the stored detector
  // state. Round 2 follows a beam reset with the next segment numbers, which the cleared state must
  // not take as successors.
  task automatic test_beams();
    real start [STATE_INDICES];
    real rate [STATE_INDICES];
    longint reseeds_before, found_before;
    start_up();
    keep_watched = 0;
    keep_observed = 0;
    note_detections = 0;
    model.keep_retired = 0;
    for (int i = 0; i < STATE_INDICES; i++) begin
      start[i] = stimulus.uniform();
      rate[i] = 0.0008 + 0.0035 * real'(i) / STATE_INDICES;
    end

    note("beams: round 0, segment 0 on beams 0 to 511 of both swaths");
    beams_round(0, start, rate);
    beams_expect("first segments", 0, 0, 0, STATE_INDICES, 0);

    note("beams: round 1, segment 1 on every beam, crossings from segment 0, half of them with a new phase rate");
    for (int b = 0; b < BEAMS; b++)
      for (int w = 0; w < 2; w++)
        if ((b + w) % 2) begin
          start[state_index(w, b)] += 0.25;
          rate[state_index(w, b)] += 0.006;
        end
    reseeds_before = model.reseeds_low;
    found_before = model.detections_low;
    beams_round(1, start, rate);
    beams_expect("stored state", 1, reseeds_before, found_before, BEAMS, STATE_INDICES);

    note("beams: beam reset, then round 2, segment 2 on every beam after the clear sweep");
    beam_reset(20);
    wait_beam_up();
    foreach (start[i]) start[i] += 0.25;
    beams_round(2, start, rate);
    beams_expect("cleared state", 2, 0, 0, STATE_INDICES, 0);
  endtask

  // Queue the next segment of a scene on one state index
  task automatic queue_next(int swath, int beam, ref int next_segment [int], input int gap = 0);
    int index = state_index(swath, beam);
    if (!next_segment.exists(index)) next_segment[index] = 0;
    queue_segment(swath, beam, next_segment[index], gap);
    next_segment[index] = (next_segment[index] + 1) % 256;
  endtask

  // Let write-backs and state reads meet on one bank
  task automatic test_banks();
    int next_segment [int];
    int picks [6][2] = '{'{0, 5}, '{0, 6}, '{1, 5}, '{0, 261}, '{1, 261}, '{1, 6}};
    start_up();

    note("banks: swath 0 on beams 10, 11 and 12 in turn, three rounds, outputs always ready");
    for (int s = 0; s < 3; s++)
      for (int b = 10; b < 13; b++) queue_next(0, b, next_segment);
    wait_drained();

    note("banks: swath 1 on beams 44 and 300, which differ in beam bit 8 alone, cb_ready toggling");
    cb_policy = READY_TOGGLE;
    for (int s = 0; s < 3; s++) begin
      queue_next(1, 44, next_segment);
      queue_next(1, 300, next_segment);
    end
    wait_drained();
    cb_policy = READY_ALWAYS;

    // Each gap moves the next segment's state read against the write-back of the one before
    note("banks: swath 0 on beams 140 and 396 in turn, gaps of 0 to 45 cycles between segments");
    for (int gap = 0; gap <= 45; gap += 3) queue_next(0, gap % 2 ? 396 : 140, next_segment, gap);
    wait_drained();

    note("banks: beam 77 of swath 1 eight times in a row, gaps of 0 to 21 cycles");
    for (int gap = 0; gap < 24; gap += 3) queue_next(1, 77, next_segment, gap);
    wait_drained();

    note("banks: beam 77 of swath 0 four times in a row, cb_ready random");
    cb_policy = READY_RANDOM;
    cb_percent = 60;
    for (int s = 0; s < 4; s++) queue_next(0, 77, next_segment);
    wait_drained();

    note("banks: 60 segments in a random order over six state indices of both banks, random gaps and cb_ready");
    cb_percent = 80;
    for (int i = 0; i < 60; i++) begin
      int pick = stimulus.below(6);
      queue_next(picks[pick][0], picks[pick][1], next_segment, stimulus.below(3) == 0 ? stimulus.below(30) : 0);
    end
  endtask

  // Clear both banks after a beam reset
  task automatic test_clear();
    int beams [8] = '{0, 1, 255, 256, 257, 400, 510, 511};
    longint up_after;
    start_up();

    note("clear: segments 0 and 1 on beams 0, 1, 255, 256, 257, 400, 510 and 511 of both swaths");
    foreach (beams[i]) begin
      queue_segment(0, beams[i], 0);
      queue_segment(1, beams[i], 0);
    end
    foreach (beams[i]) begin
      queue_segment(0, beams[i], 1);
      queue_segment(1, beams[i], 1);
    end
    wait_source_empty();

    note("clear: beam reset while the last segments drain");
    wait_beam(100);
    beam_reset(12);
    wait_beam_up();
    up_after = beam_up_cycle - beam_release_cycle;
    if (up_after < SWEEP_CYCLES + 2 || up_after > SWEEP_CYCLES + 2 + 40)
      fail($sformatf("clear: in_ready rose %0d cycles after the beam reset release, the sweep takes %0d after two edges",
                     up_after, SWEEP_CYCLES));

    // A state that survived would make segment 2 a successor and put the turned sample into its estimate
    note("clear: segment 2 on the same beams, carrier turned a quarter turn, none of them a successor");
    foreach (beams[i])
      for (int w = 0; w < 2; w++) begin
        beam_scene scene = scene_of(w, beams[i]);
        scene.carrier += 0.25;
        queue_segment(w, beams[i], 2);
      end
    wait_drained();
    check_counters("after the first sweep");
    if (model.reseeds_low != 2 * $size(beams)) fail($sformatf("clear: %0d of %0d segments seeded after the sweep",
                                                          model.reseeds_low, 2 * $size(beams)));

    note("clear: beam reset, a second beam reset 300 cycles into the sweep, then segment 3 on the same beams");
    beam_reset(12);
    wait_beam(300);
    if (in_ready !== 1'b0) fail("clear: in_ready is not 0 300 cycles into the sweep");
    beam_reset(12);
    wait_beam_up();
    up_after = beam_up_cycle - beam_release_cycle;
    if (up_after < SWEEP_CYCLES + 2 || up_after > SWEEP_CYCLES + 2 + 40)
      fail($sformatf("clear: in_ready rose %0d cycles after the second release, the sweep takes %0d after two edges",
                     up_after, SWEEP_CYCLES));
    foreach (beams[i])
      for (int w = 0; w < 2; w++) begin
        beam_scene scene = scene_of(w, beams[i]);
        scene.carrier += 0.25;
        queue_segment(w, beams[i], 3);
      end
  endtask

  // Reset each domain alone in mid-traffic, with an access in the first cycle after each reset
  task automatic test_resets();
    config_t custom = make_config(5, 2, 50, 3000, 180, 0, 255, 1, 200);
    ahb_op_t ops [$];
    longint base, during_reset;
    start_up();
    write_config(custom);
    commit();

    note("resets: beam reset alone in mid-traffic, beams 100 and 356 of both swaths");
    base = accepted_total;
    queue_beams('{100, 356}, 0, 2);
    wait_pairs_accepted(base + 2 * PAIRS + 77);
    fork
      beam_reset(40);
      begin
        // Replace the source's pairs in the reset, so that the first pair after it opens a full segment
        wait (beam_rst_n === 1'b0);
        if (offering) fail("resets: a pair is still offered in the beam reset");
        source_queue.delete();
        queue_beams('{100, 356}, 2, 1);
        check_register(REG_DETECT_THRESHOLD, "in the beam reset");
      end
    join
    wait_beam_up();
    if (model.build == null || model.build.accept_cycle != beam_up_cycle)
      fail("resets: the pair offered at the beam reset release was not taken in the first cycle of in_ready");
    else note($sformatf("resets: pair 0 of %s taken in the first cycle of in_ready",
                        tag_of(model.build.swath, model.build.beam, model.build.segment)));
    foreach (shadow[i]) check_register(12'(i * 4), "after the beam reset");
    wait_drained();
    check_counters("after the beam reset");

    note("resets: fabric reset alone in mid-traffic, ID read in the first cycle after the release");
    base = accepted_total;
    queue_beams('{100, 356}, 3, 2);
    wait_pairs_accepted(base + PAIRS + 30);
    during_reset = accepted_total;
    ops.delete();
    ops.push_back(ahb_op(0, REG_ID));
    ops.push_back(ahb_op(1, REG_SWATH0_GATE, 32'h0000_C802));
    ops.push_back(ahb_op(0, REG_SWATH0_GATE));
    fabric_reset_then(25, ops);
    if (ops[0].data !== BLOCK_ID)
      fail($sformatf("resets: ID reads 0x%08h in the first cycle after the fabric reset, expected 0x%08h", ops[0].data, BLOCK_ID));
    if (ops[2].data !== 32'h0000_C802)
      fail($sformatf("resets: SWATH0_GATE reads 0x%08h after a write in the second cycle, expected 0x0000c802", ops[2].data));
    if (accepted_total <= during_reset) fail("resets: no pair was accepted during the fabric reset");
    else note($sformatf("resets: %0d pairs accepted during the fabric reset", accepted_total - during_reset));
    wait_commit_done();

    note("resets: fabric reset alone in mid-traffic, write in the first cycle after the release");
    wait_pairs_accepted(base + 3 * PAIRS + 10);
    fabric_reset(25, REG_LOOP_GAIN, 32'h0000_0205);
    wait_commit_done();
  endtask

  function automatic void split_tests(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Select and run the tests, one after another from reset
  initial begin
    string tests [$];
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    if ($value$plusargs("trace=%s", trace_text)) void'($sscanf(trace_text, "%d,%d,%d", trace_swath, trace_beam, trace_segment));
    split_tests(test_list, tests);
    if (tests.size() == 0) tests.push_back("workload");
    model = new();
    reset_shadow();
    active_sets.push_back(default_config());
    begin_test(tests[0]);
    fork
      forever begin
        #1000.0;
        if ($realtime >= watchdog_deadline) begin
          fail($sformatf("watchdog expired after %.0f us in test %s", watchdog_us, test_name));
          $finish;
        end
      end
    join_none
    repeat (3) @(negedge fabric_clk);
    fabric_checks_on = 1;
    foreach (tests[i]) begin
      if (i > 0) begin
        restart_bench();
        begin_test(tests[i]);
      end
      case (test_name)
        "workload": test_workload();
        "cb_stall": test_cb_stall();
        "det_stall": test_det_stall();
        "rate": test_rate();
        "beam_reset": test_beam_reset();
        "fabric_reset": test_fabric_reset();
        "commit": test_commit();
        "loop": test_loop();
        "full_scale": test_full_scale();
        "detect": test_detect();
        "order": test_order();
        "registers": test_registers();
        "discards": test_discards();
        "replaced": test_replaced();
        "flag_reset": test_flag_reset();
        "id": test_id();
        "beams": test_beams();
        "banks": test_banks();
        "clear": test_clear();
        "resets": test_resets();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule

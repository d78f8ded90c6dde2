// Hooghly-DBF reference model

package dbf_model_pkg;

  localparam int STEPS = 12;
  localparam int LOOP_DELAY = 15;
  localparam int PAIRS = 256;
  localparam int INDICES = 512;

  // Configuration set as committed through the register file
  typedef struct packed {
    bit [3:0]  loop_shift;
    bit [2:0]  loop_mant;
    bit [14:0] loop_threshold;
    bit [18:0] reseed_threshold;
    bit [15:0] detect_threshold;
    bit [7:0]  gate0_first;
    bit [7:0]  gate0_last;
    bit [7:0]  gate1_first;
    bit [7:0]  gate1_last;
  } config_t;

  // Beam state held in the tracking and detector memories
  typedef struct packed {
    bit        trk_valid;
    bit [11:0] trk_phase;
    bit [18:0] trk_inc;
    bit        dst_valid;
    bit [14:0] dst_mag;
    bit [15:0] dst_phase;
  } beam_state_t;

  function automatic config_t default_config();
    config_t settings;
    settings.loop_shift = 6;
    settings.loop_mant = 1;
    settings.loop_threshold = 64;
    settings.reseed_threshold = 4096;
    settings.detect_threshold = 128;
    settings.gate0_first = 0;
    settings.gate0_last = 255;
    settings.gate1_first = 0;
    settings.gate1_last = 255;
    return settings;
  endfunction

  function automatic string config_text(config_t settings);
    return $sformatf("gain %0d/2^%0d loop_thr %0d reseed_thr %0d det_thr %0d gates %0d-%0d %0d-%0d",
                     settings.loop_mant, settings.loop_shift, settings.loop_threshold, settings.reseed_threshold,
                     settings.detect_threshold, settings.gate0_first, settings.gate0_last, settings.gate1_first,
                     settings.gate1_last);
  endfunction

  // Fixed-point helpers
  function automatic longint sext(longint value, int width);
    longint span = longint'(1) << width;
    value = value & (span - 1);
    if (value >= (span >> 1)) value -= span;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat19(longint value);
    return clamp(value, -(longint'(1) << 18), (longint'(1) << 18) - 1);
  endfunction

  function automatic longint sat12(longint value);
    return clamp(value, -2047, 2047);
  endfunction

  function automatic longint tap(longint value);
    return (value + 2) >>> 2;
  endfunction

  function automatic longint gain_correct(longint value);
    return (value * 2487 + 8192) >>> 14;
  endfunction

  function automatic bit [47:0] pack_pair(longint a_i, longint a_q, longint b_i, longint b_q);
    bit [11:0] fields [4];
    fields[0] = a_i[11:0];
    fields[1] = a_q[11:0];
    fields[2] = b_i[11:0];
    fields[3] = b_q[11:0];
    return {fields[0], fields[1], fields[2], fields[3]};
  endfunction

  function automatic longint magnitude_of(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint angle_step(int i);
    case (i)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      default: return 20;
    endcase
  endfunction

  // Count values that leave the widths of the specification
  int width_faults = 0;
  string width_note = "";

  function automatic void check_width(longint value, int width, bit is_signed, string what);
    bit fits;
    if (is_signed) fits = value >= -(longint'(1) << (width - 1)) && value < (longint'(1) << (width - 1));
    else fits = value >= 0 && value < (longint'(1) << width);
    if (!fits) begin
      width_faults++;
      if (width_note == "") width_note = $sformatf("%s = %0d exceeds %0d bits", what, value, width);
    end
  endfunction

  // Vector (x, y) into its 20-bit angle and final x
  function automatic void vectoring(input longint x_in, input longint y_in, input int width,
                                    output longint angle, output longint magnitude);
    longint x = x_in;
    longint y = y_in;
    longint z = 0;
    longint x_next, y_next;
    if (x == 0 && y == 0) begin
      angle = 0;
      magnitude = 0;
      return;
    end
    if (x < 0) begin
      x = -x;
      y = -y;
      z = longint'(1) << 19;
    end
    for (int i = 0; i < STEPS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + angle_step(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - angle_step(i);
      end
      x = x_next;
      y = y_next;
      check_width(x, width, 1, "vectoring x");
      check_width(y, width, 1, "vectoring y");
    end
    angle = sext(z, 20);
    magnitude = x;
  endfunction

  // Rotate one component pair by minus the phase
  function automatic void rotate(input longint phase, input longint i_in, input longint q_in,
                                 output longint i_out, output longint q_out);
    longint quadrant = ((phase + (longint'(1) << 17)) >> 18) & 3;
    longint residue = sext(phase - quadrant * (longint'(1) << 18), 20);
    longint x = i_in * 4;
    longint y = q_in * 4;
    longint x_next, y_next;
    case (quadrant)
      1: begin x_next = y;  y_next = -x; end
      2: begin x_next = -x; y_next = -y; end
      3: begin x_next = -y; y_next = x;  end
      default: begin x_next = x; y_next = y; end
    endcase
    x = x_next;
    y = y_next;
    for (int i = 0; i < STEPS; i++) begin
      if (residue >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        residue = residue - angle_step(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        residue = residue + angle_step(i);
      end
      x = x_next;
      y = y_next;
      check_width(x, 16, 1, "rotation x");
      check_width(y, 16, 1, "rotation y");
    end
    i_out = x;
    q_out = y;
  endfunction

  // Phase and magnitude of A times conjugate B from the gain-corrected components
  function automatic void detect_pair(input longint a_i, input longint a_q, input longint b_i, input longint b_q,
                                      output longint phase, output longint magnitude);
    longint re = a_i * b_i + a_q * b_q;
    longint im = a_q * b_i - a_i * b_q;
    longint angle, length;
    check_width(re >>> 5, 20, 1, "detector input");
    check_width(im >>> 5, 20, 1, "detector input");
    vectoring(re >>> 5, im >>> 5, 22, angle, length);
    phase = angle >>> 4;
    magnitude = length >>> 4;
    check_width(magnitude, 15, 0, "detector magnitude");
  endfunction

  // Pseudo-random source independent of the simulator's seed
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function real gaussian();
      real sum = 0.0;
      for (int i = 0; i < 12; i++) sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  // Generate one beam's scene with a Doppler ramp, water column, bottom echo and noise
  class beam_scene;
    real rate;
    real drift;
    real carrier;
    real water_level;
    real noise_level;
    real bottom_position;
    real bottom_level;
    real bottom_width;
    real slope;
    real offset;

    function new(real rate_value = 0.003, real bottom_at = 1000.0);
      rate = rate_value;
      drift = 0.0;
      carrier = 0.0;
      water_level = 150.0;
      noise_level = 20.0;
      bottom_position = bottom_at;
      bottom_level = 1500.0;
      bottom_width = 12.0;
      slope = 0.004;
      offset = 0.0;
    endfunction

    function int quantize(real value);
      int level = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
      return int'(clamp(level, -2048, 2047));
    endfunction

    // Make the next 256 pairs, carrying the phase over from the previous call
    function void make_segment(int segment_number, random_source rng, output bit [47:0] pairs [PAIRS]);
      real two_pi = 6.283185307179586;
      for (int k = 0; k < PAIRS; k++) begin
        real t = real'(segment_number) * PAIRS + k;
        real distance = (t - bottom_position) / bottom_width;
        real level = water_level + bottom_level * $exp(-distance * distance);
        real psi = slope * (t - bottom_position) + offset;
        int a_i, a_q, b_i, b_q;
        if (psi > 0.45) psi = 0.45;
        if (psi < -0.45) psi = -0.45;
        a_i = quantize(level * $cos(two_pi * carrier) + noise_level * (2.0 * rng.uniform() - 1.0));
        a_q = quantize(level * $sin(two_pi * carrier) + noise_level * (2.0 * rng.uniform() - 1.0));
        b_i = quantize(level * $cos(two_pi * (carrier - psi)) + noise_level * (2.0 * rng.uniform() - 1.0));
        b_q = quantize(level * $sin(two_pi * (carrier - psi)) + noise_level * (2.0 * rng.uniform() - 1.0));
        pairs[k] = {a_i[11:0], a_q[11:0], b_i[11:0], b_q[11:0]};
        carrier += rate;
        carrier -= $floor(carrier);
        rate += drift;
      end
    endfunction
  endclass

  // One way a segment may have been processed
  class hypothesis;
    config_t settings;
    beam_state_t start_state;
    beam_state_t end_state;
    bit [47:0] cb_words [PAIRS];
    bit [63:0] det_word;
    bit reseeded;
    bit found;
    longint phases [PAIRS];
    longint increments [PAIRS];
    longint inc_start;
    longint inc_end;
    longint residual_magnitude [PAIRS];
    longint taps_i [PAIRS];
    longint taps_q [PAIRS];
    longint corrections [PAIRS];
    int above_threshold;
    int ties;
  endclass

  // A complete segment as accepted at the input
  class segment_record;
    int serial;
    int swath;
    int beam;
    int segment;
    int index;
    int ai [PAIRS];
    int aq [PAIRS];
    int bi [PAIRS];
    int bq [PAIRS];
    config_t configs [$];
    bit has_predecessor;
    int previous_ai;
    int previous_aq;
    longint sum_re;
    longint sum_im;
    longint estimate;
    bit evaluated;
    hypothesis hypotheses [$];
    int cb_count;
    bit det_done;
    longint accept_cycle;
  endclass

  class dbf_model;
    // Segment-end samples and framing on the input side
    int send_segment [INDICES];
    int send_ai [INDICES];
    int send_aq [INDICES];
    bit building;
    int build_count;
    segment_record build;
    int serial_count;

    // Candidate beam states on the drain side
    beam_state_t states [INDICES][$];
    segment_record latest [INDICES];

    // Records in flight
    segment_record eval_queue [$];
    segment_record cb_queue [$];
    segment_record det_queue [$];
    segment_record retired [$];

    // Counters since the last beam reset
    int discards;
    longint discarded_pairs;
    longint accepted_pairs;
    longint delivered_pairs;
    int segments;
    int reseeds_low, reseeds_high;
    int detections_low, detections_high;
    longint delivered_detections;

    function new();
      reset();
    endfunction

    function beam_state_t cleared_state();
      beam_state_t state;
      state = '0;
      return state;
    endfunction

    // Clear the state as the sweep does and drop all traffic
    function void reset();
      for (int i = 0; i < INDICES; i++) begin
        send_segment[i] = 255;
        send_ai[i] = 0;
        send_aq[i] = 0;
        states[i].delete();
        states[i].push_back(cleared_state());
        latest[i] = null;
      end
      building = 0;
      build_count = 0;
      build = null;
      eval_queue.delete();
      cb_queue.delete();
      det_queue.delete();
      discards = 0;
      discarded_pairs = 0;
      accepted_pairs = 0;
      delivered_pairs = 0;
      segments = 0;
      reseeds_low = 0;
      reseeds_high = 0;
      detections_low = 0;
      detections_high = 0;
      delivered_detections = 0;
    endfunction

    function int pending_records();
      return cb_queue.size() + det_queue.size();
    endfunction

    // Bound the pairs the block can still hold
    function longint held_bound();
      return accepted_pairs - discarded_pairs - delivered_pairs;
    endfunction

    // Sum the lag-one products and take their angle
    function void estimate(segment_record record);
      longint re = 0;
      longint im = 0;
      longint angle, magnitude;
      for (int k = 1; k < PAIRS; k++) begin
        re += longint'(record.ai[k]) * record.ai[k-1] + longint'(record.aq[k]) * record.aq[k-1];
        im += longint'(record.aq[k]) * record.ai[k-1] - longint'(record.ai[k]) * record.aq[k-1];
      end
      if (record.has_predecessor) begin
        re += longint'(record.ai[0]) * record.previous_ai + longint'(record.aq[0]) * record.previous_aq;
        im += longint'(record.aq[0]) * record.previous_ai - longint'(record.ai[0]) * record.previous_aq;
      end
      check_width(re, 33, 1, "estimator sum");
      check_width(im, 33, 1, "estimator sum");
      record.sum_re = re;
      record.sum_im = im;
      vectoring(re, im, 35, angle, magnitude);
      record.estimate = angle;
    endfunction

    // Take an accepted pair and report whether it completed a segment
    function bit accept(int swath, int beam, int segment, bit [47:0] data, config_t candidates [$],
                        longint cycle);
      int index = swath * 256 + beam;
      accepted_pairs++;
      if (building && (build.swath != swath || build.beam != beam || build.segment != segment)) begin
        discards++;
        discarded_pairs += build_count;
        building = 0;
      end
      if (!building) begin
        build = new();
        build.swath = swath;
        build.beam = beam;
        build.segment = segment;
        build.index = index;
        build.configs = candidates;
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
      build.has_predecessor = segment != 0 && segment == ((send_segment[index] + 1) % 256);
      build.previous_ai = send_ai[index];
      build.previous_aq = send_aq[index];
      estimate(build);
      send_segment[index] = segment;
      send_ai[index] = build.ai[PAIRS-1];
      send_aq[index] = build.aq[PAIRS-1];
      build.serial = serial_count++;
      eval_queue.push_back(build);
      cb_queue.push_back(build);
      det_queue.push_back(build);
      segments++;
      building = 0;
      build_count = 0;
      return 1;
    endfunction

    // Process one segment from one start state with one set
    function hypothesis process(segment_record record, beam_state_t state, config_t settings);
      hypothesis outcome = new();
      longint phase, inc, estimate_difference;
      longint rotated_ai [PAIRS], rotated_aq [PAIRS], rotated_bi [PAIRS], rotated_bq [PAIRS];
      longint detector_phase [PAIRS], detector_magnitude [PAIRS];
      longint correction [PAIRS];
      longint re, im, angle, magnitude;
      longint corrected_ai, corrected_aq, corrected_bi, corrected_bq;
      bit gate_open, has_previous, found;
      longint best_sum, best_pair, previous_phase, previous_magnitude, sum, w_a, w_b, q, range_value;
      longint threshold;
      outcome.settings = settings;
      outcome.start_state = state;

      // Seed or carry over the tracking state
      estimate_difference = record.estimate - sext(state.trk_inc, 19);
      if (!(state.trk_valid && record.has_predecessor) || magnitude_of(estimate_difference) > settings.reseed_threshold) begin
        outcome.reseeded = 1;
        phase = 0;
        inc = sat19(record.estimate);
      end else begin
        outcome.reseeded = 0;
        phase = longint'(state.trk_phase) << 8;
        inc = sext(state.trk_inc, 19);
      end
      outcome.inc_start = inc;
      outcome.above_threshold = 0;
      threshold = settings.loop_threshold;

      // Rotate, form corrections and advance the loop
      for (int j = 0; j < PAIRS; j++) begin
        correction[j] = 0;
        outcome.residual_magnitude[j] = 0;
      end
      for (int j = 0; j < PAIRS; j++) begin
        outcome.phases[j] = phase;
        rotate(phase, record.ai[j], record.aq[j], rotated_ai[j], rotated_aq[j]);
        rotate(phase, record.bi[j], record.bq[j], rotated_bi[j], rotated_bq[j]);
        outcome.taps_i[j] = tap(rotated_ai[j]);
        outcome.taps_q[j] = tap(rotated_aq[j]);
        if (j >= 1) begin
          longint tap_i = tap(rotated_ai[j]);
          longint tap_q = tap(rotated_aq[j]);
          longint previous_i = tap(rotated_ai[j-1]);
          longint previous_q = tap(rotated_aq[j-1]);
          check_width(tap_i, 14, 1, "tap");
          check_width(tap_q, 14, 1, "tap");
          re = tap_i * previous_i + tap_q * previous_q;
          im = tap_q * previous_i - tap_i * previous_q;
          check_width(re >>> 6, 20, 1, "residual input");
          check_width(im >>> 6, 20, 1, "residual input");
          vectoring(re >>> 6, im >>> 6, 22, angle, magnitude);
          magnitude = magnitude >>> 5;
          check_width(magnitude, 15, 0, "residual magnitude");
          outcome.residual_magnitude[j] = magnitude;
          if (magnitude >= threshold) begin
            longint mantissa = longint'(settings.loop_mant);
            int shift = int'(settings.loop_shift);
            longint rounding = shift > 0 ? (longint'(1) << (shift - 1)) : 0;
            correction[j] = (angle * mantissa + rounding) >>> shift;
            outcome.above_threshold++;
          end
        end
        if (j >= 1 && j - LOOP_DELAY >= 1) inc = sat19(inc + correction[j - LOOP_DELAY]);
        outcome.increments[j] = inc;
        phase = (phase + inc) & ((longint'(1) << 20) - 1);
      end

      // Retire the remaining corrections with the phase frozen
      for (int j = PAIRS; j < PAIRS + LOOP_DELAY; j++) inc = sat19(inc + correction[j - LOOP_DELAY]);
      outcome.inc_end = inc;
      for (int j = 0; j < PAIRS; j++) outcome.corrections[j] = correction[j];
      outcome.end_state = state;
      outcome.end_state.trk_valid = 1;
      outcome.end_state.trk_phase = phase >> 8;
      outcome.end_state.trk_inc = inc[18:0];

      // Form the corrected pairs and detector phases
      for (int j = 0; j < PAIRS; j++) begin
        corrected_ai = gain_correct(rotated_ai[j]);
        corrected_aq = gain_correct(rotated_aq[j]);
        corrected_bi = gain_correct(rotated_bi[j]);
        corrected_bq = gain_correct(rotated_bq[j]);
        check_width(corrected_ai, 13, 1, "gain-corrected value");
        check_width(corrected_aq, 13, 1, "gain-corrected value");
        check_width(corrected_bi, 13, 1, "gain-corrected value");
        check_width(corrected_bq, 13, 1, "gain-corrected value");
        outcome.cb_words[j] = pack_pair(sat12(corrected_ai), sat12(corrected_aq), sat12(corrected_bi), sat12(corrected_bq));
        detect_pair(corrected_ai, corrected_aq, corrected_bi, corrected_bq, detector_phase[j], detector_magnitude[j]);
      end

      // Search the crossings
      if (record.swath == 0) gate_open = record.segment >= settings.gate0_first && record.segment <= settings.gate0_last;
      else gate_open = record.segment >= settings.gate1_first && record.segment <= settings.gate1_last;
      found = 0;
      best_sum = 0;
      best_pair = 0;
      for (int k = 0; k < PAIRS; k++) begin
        if (k == 0) begin
          has_previous = state.dst_valid && record.has_predecessor;
          previous_phase = sext(state.dst_phase, 16);
          previous_magnitude = state.dst_mag;
        end else begin
          has_previous = 1;
          previous_phase = detector_phase[k-1];
          previous_magnitude = detector_magnitude[k-1];
        end
        if (!gate_open || !has_previous) continue;
        if (magnitude_of(previous_phase) >= 16384 || magnitude_of(detector_phase[k]) >= 16384) continue;
        if ((previous_phase < 0) == (detector_phase[k] < 0)) continue;
        sum = previous_magnitude + detector_magnitude[k];
        if (sum <= settings.detect_threshold) continue;
        if (!found || sum > best_sum) begin
          found = 1;
          best_sum = sum;
          best_pair = k;
          outcome.ties = 0;
        end else if (sum == best_sum) outcome.ties++;
      end

      // Interpolate the range of the kept crossing
      outcome.found = found;
      if (found) begin
        if (best_pair == 0) begin
          previous_phase = sext(state.dst_phase, 16);
          previous_magnitude = state.dst_mag;
        end else begin
          previous_phase = detector_phase[best_pair-1];
          previous_magnitude = detector_magnitude[best_pair-1];
        end
        w_a = previous_magnitude * magnitude_of(previous_phase);
        w_b = detector_magnitude[best_pair] * magnitude_of(detector_phase[best_pair]);
        q = (w_a + w_b == 0) ? 0 : (256 * w_a) / (w_a + w_b);
        range_value = 256 * (best_pair - 1) + q;
        outcome.det_word = {1'b1, 13'd0, record.swath[0], record.beam[7:0], record.segment[7:0],
                        range_value[16:0], best_sum[15:0]};
      end else begin
        outcome.det_word = {1'b0, 13'd0, record.swath[0], record.beam[7:0], record.segment[7:0], 17'd0, 16'd0};
      end

      outcome.end_state.dst_valid = 1;
      outcome.end_state.dst_phase = detector_phase[PAIRS-1][15:0];
      outcome.end_state.dst_mag = detector_magnitude[PAIRS-1][14:0];
      return outcome;
    endfunction

    // Publish the distinct end states of the surviving hypotheses
    function void publish_states(segment_record record);
      if (latest[record.index] != record) return;
      states[record.index].delete();
      foreach (record.hypotheses[h]) begin
        bit seen = 0;
        foreach (states[record.index][s]) if (states[record.index][s] == record.hypotheses[h].end_state) seen = 1;
        if (!seen) states[record.index].push_back(record.hypotheses[h].end_state);
      end
    endfunction

    function void evaluate(segment_record record);
      record.hypotheses.delete();
      foreach (states[record.index][s]) begin
        foreach (record.configs[c]) begin
          record.hypotheses.push_back(process(record, states[record.index][s], record.configs[c]));
        end
      end
      record.evaluated = 1;
      latest[record.index] = record;
      publish_states(record);
    endfunction

    function void ensure(segment_record record);
      while (!record.evaluated && eval_queue.size() > 0) evaluate(eval_queue.pop_front());
    endfunction

    // Count a segment once it has left both outputs
    function void retire(segment_record record);
      bit any_reseed = 0, all_reseed = 1, any_found = 0, all_found = 1;
      foreach (record.hypotheses[h]) begin
        any_reseed |= record.hypotheses[h].reseeded;
        all_reseed &= record.hypotheses[h].reseeded;
        any_found |= record.hypotheses[h].found;
        all_found &= record.hypotheses[h].found;
      end
      reseeds_low += all_reseed;
      reseeds_high += any_reseed;
      detections_low += all_found;
      detections_high += any_found;
      retired.push_back(record);
    endfunction

    function string tag_text(segment_record record);
      return $sformatf("swath %0d beam %0d segment %0d", record.swath, record.beam, record.segment);
    endfunction

    // Check a corrected pair seen at the output
    function string check_pair(int swath, int beam, int segment, bit last, bit [47:0] data,
                               output segment_record record, output int pair);
      hypothesis survivors [$];
      record = null;
      pair = 0;
      if (cb_queue.size() == 0)
        return $sformatf("unexpected corrected pair (swath %0d beam %0d segment %0d data %012h)",
                         swath, beam, segment, data);
      record = cb_queue[0];
      ensure(record);
      pair = record.cb_count;
      if (swath != record.swath || beam != record.beam || segment != record.segment)
        return $sformatf("corrected pair %0d tag: expected %s, seen swath %0d beam %0d segment %0d",
                         pair, tag_text(record), swath, beam, segment);
      if (last != (pair == PAIRS - 1))
        return $sformatf("%s pair %0d: cb_last expected %0d, seen %0d", tag_text(record), pair,
                         pair == PAIRS - 1, last);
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
      return $sformatf("found %0d swath %0d beam %0d segment %0d range %0d amplitude %0d",
                       word[63], word[49], word[48:41], word[40:33], sext(word[32:16], 17), word[15:0]);
    endfunction

    // Check a detection seen at the output
    function string check_detection(bit [63:0] data, output segment_record record);
      hypothesis survivors [$];
      record = null;
      if (det_queue.size() == 0)
        return $sformatf("unexpected detection (%s)", detection_text(data));
      record = det_queue[0];
      ensure(record);
      foreach (record.hypotheses[h]) if (record.hypotheses[h].det_word == data) survivors.push_back(record.hypotheses[h]);
      if (survivors.size() == 0) begin
        string message = $sformatf("detection of %s: expected %s (%016h), seen %s (%016h)", tag_text(record),
                                   detection_text(record.hypotheses[0].det_word), record.hypotheses[0].det_word,
                                   detection_text(data), data);
        survivors = record.hypotheses;
        record.det_done = 1;
        delivered_detections++;
        void'(det_queue.pop_front());
        if (record.cb_count == PAIRS) retire(record);
        return message;
      end
      record.hypotheses = survivors;
      publish_states(record);
      record.det_done = 1;
      delivered_detections++;
      void'(det_queue.pop_front());
      if (record.cb_count == PAIRS) retire(record);
      return "";
    endfunction
  endclass

endpackage

// Drain phase rotator and tracking loop

module dbf_rotator #(
  parameter int CORDIC_STEPS = 12,
  parameter int BEAM_BITS = 8
) (
  input  logic        clk,
  // assertions also sample the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        drain_en,

  input  logic        dr_valid,
  input  logic        dr_first,
  input  logic        dr_last,
  input  logic [7:0]  dr_index,
  input  logic [47:0] dr_data,
  input  logic [BEAM_BITS+8:0] dr_tag,
  input  logic [19:0] dr_phase0,
  input  logic [18:0] dr_inc0,
  input  logic [3:0]  dr_loop_shift,
  input  logic [2:0]  dr_loop_mant,
  input  logic [14:0] dr_loop_thr,
  input  logic [15:0] dr_det_thr,
  input  logic        dr_gate_open,
  input  logic        dr_prev_valid,
  input  logic [15:0] dr_prev_phase,
  input  logic [14:0] dr_prev_mag,

  output logic        rs_valid,
  output logic        rs_first,
  output logic        rs_last,
  output logic        rs_seg_id,
  output logic [13:0] rs_ai,
  output logic [13:0] rs_aq,
  output logic [3:0]  rs_loop_shift,
  output logic [2:0]  rs_loop_mant,
  output logic [14:0] rs_loop_thr,

  input  logic        corr_valid,
  input  logic        corr_last,
  input  logic        corr_seg_id,
  input  logic [22:0] corr,

  output logic        rc_valid,
  output logic        rc_first,
  output logic        rc_last,
  output logic [7:0]  rc_index,
  output logic [12:0] rc_ai,
  output logic [12:0] rc_aq,
  output logic [12:0] rc_bi,
  output logic [12:0] rc_bq,
  output logic [47:0] rc_data,
  output logic [BEAM_BITS+8:0] rc_tag,
  output logic [15:0] rc_det_thr,
  output logic        rc_gate_open,
  output logic        rc_prev_valid,
  output logic [15:0] rc_prev_phase,
  output logic [14:0] rc_prev_mag,

  output logic        trk_wr_valid,
  output logic [BEAM_BITS:0] trk_wr_index,
  output logic [31:0] trk_wr_data
);

  localparam int STAGES = (CORDIC_STEPS + 2) / 3;

  localparam logic signed [19:0] ANGLE [14] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753, 20'sd10417, 20'sd5213, 20'sd2607,
    20'sd1304, 20'sd652, 20'sd326, 20'sd163, 20'sd81, 20'sd41, 20'sd20
  };

  localparam logic signed [23:0] INCREMENT_MAX = 24'sd262143;
  localparam logic signed [23:0] INCREMENT_MIN = -24'sd262144;
  localparam logic signed [27:0] GAIN = 28'sd2487;
  localparam logic signed [27:0] GAIN_ROUND = 28'sd8192;
  localparam logic signed [12:0] OUTPUT_MAX = 13'sd2047;
  localparam logic signed [12:0] OUTPUT_MIN = -13'sd2047;

  function automatic logic signed [18:0] saturate19(input logic signed [23:0] value);
    if (value > INCREMENT_MAX) begin
      saturate19 = INCREMENT_MAX[18:0];
    end else if (value < INCREMENT_MIN) begin
      saturate19 = INCREMENT_MIN[18:0];
    end else begin
      saturate19 = value[18:0];
    end
  endfunction

  function automatic logic signed [12:0] gain_correct(input logic signed [15:0] value);
    gain_correct = 13'((value * GAIN + GAIN_ROUND) >>> 14);
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [12:0] value);
    if (value > OUTPUT_MAX) begin
      saturate12 = OUTPUT_MAX[11:0];
    end else if (value < OUTPUT_MIN) begin
      saturate12 = OUTPUT_MIN[11:0];
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  logic gclk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (drain_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Segment fields

  logic [BEAM_BITS+8:0] segment_tag;
  logic [3:0]  segment_shift;
  logic [2:0]  segment_mantissa;
  logic [14:0] segment_loop_threshold;
  logic [15:0] segment_detect_threshold;
  logic        segment_gate_open;
  logic        segment_prev_valid;
  logic [15:0] segment_prev_phase;
  logic [14:0] segment_prev_magnitude;

  always_ff @(posedge gclk) begin
    if (dr_valid && dr_first) begin
      segment_tag <= dr_tag;
      segment_shift <= dr_loop_shift;
      segment_mantissa <= dr_loop_mant;
      segment_loop_threshold <= dr_loop_thr;
      segment_detect_threshold <= dr_det_thr;
      segment_gate_open <= dr_gate_open;
      segment_prev_valid <= dr_prev_valid;
      segment_prev_phase <= dr_prev_phase;
      segment_prev_magnitude <= dr_prev_mag;
    end
  end

  // Phase accumulator, increment and retiring register

  logic               active;
  logic               segment_id;
  logic [19:0]        phase;
  logic signed [18:0] increment;
  logic [11:0]        retire_phase;
  logic signed [18:0] retire_increment;
  logic [BEAM_BITS:0]  retire_index;

  logic [19:0]        phase_now;
  logic signed [18:0] increment_now;
  logic [19:0]        phase_next;
  logic               to_current;
  logic               to_retire;
  logic signed [22:0] correction;
  logic signed [18:0] increment_sum;
  logic signed [18:0] retire_sum;

  always_comb begin
    phase_now = dr_first ? dr_phase0 : phase;
    increment_now = dr_first ? signed'(dr_inc0) : increment;
    phase_next = phase_now + 20'(increment_now);

    // Steer by segment id, because the last corrections of a segment land after the next one starts.
    to_current = corr_valid && active && corr_seg_id == segment_id;
    to_retire = corr_valid && !to_current;
    correction = signed'(corr);
    increment_sum = saturate19(24'(increment) + (to_current ? 24'(correction) : 24'sd0));
    retire_sum = saturate19(24'(retire_increment) + 24'(correction));
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      segment_id <= 1'b0;
    end else if (dr_valid) begin
      if (dr_first) begin
        active <= 1'b1;
        segment_id <= ~segment_id;
      end
      if (dr_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (dr_valid) begin
      phase <= phase_next;
    end

    if (dr_valid && dr_first) begin
      increment <= signed'(dr_inc0);
    end else if (to_current) begin
      increment <= increment_sum;
    end

    // hand the outgoing state to the retiring register
    if (dr_valid && dr_last) begin
      retire_phase <= phase_next[19:8];
      retire_increment <= increment_sum;
      retire_index <= segment_tag[BEAM_BITS+8:8];
    end else if (to_retire) begin
      retire_increment <= retire_sum;
    end

    if (to_retire && corr_last) begin
      trk_wr_index <= retire_index;
      trk_wr_data <= {1'b1, retire_phase, retire_sum};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_wr_valid <= 1'b0;
    end else begin
      trk_wr_valid <= drain_en && to_retire && corr_last;
    end
  end

  // Rotation CORDIC

  logic signed [15:0] a_x_next [0:STAGES];
  logic signed [15:0] a_y_next [0:STAGES];
  logic signed [15:0] b_x_next [0:STAGES];
  logic signed [15:0] b_y_next [0:STAGES];
  logic signed [19:0] angle_next [0:STAGES-1];
  logic [2:0]         direction_next [0:STAGES-1];

  logic signed [15:0] a_x [0:STAGES];
  logic signed [15:0] a_y [0:STAGES];
  logic signed [15:0] b_x [0:STAGES];
  logic signed [15:0] b_y [0:STAGES];
  logic signed [19:0] angle [0:STAGES-1];
  logic [2:0]         direction [0:STAGES-1];

  logic [STAGES:0]    valid_pipe;
  logic [STAGES:0]    first_pipe;
  logic [STAGES:0]    last_pipe;
  logic [STAGES:0]    id_pipe;
  logic [STAGES:0][7:0] index_pipe;

  logic [1:0]         quadrant;
  logic signed [15:0] a_i_scaled;
  logic signed [15:0] a_q_scaled;
  logic signed [15:0] b_i_scaled;
  logic signed [15:0] b_q_scaled;
  logic signed [19:0] angle_work;
  logic signed [15:0] a_x_work;
  logic signed [15:0] a_y_work;
  logic signed [15:0] b_x_work;
  logic signed [15:0] b_y_work;
  logic signed [15:0] a_x_shifted;
  logic signed [15:0] a_y_shifted;
  logic signed [15:0] b_x_shifted;
  logic signed [15:0] b_y_shifted;
  logic signed [15:0] tap_i_sum;
  logic signed [15:0] tap_q_sum;

  always_comb begin
    // quadrant and pre-rotation by minus the quadrant
    quadrant = phase_now[19:18] + {1'b0, phase_now[17]};
    a_i_scaled = {{2{dr_data[47]}}, dr_data[47:36], 2'b00};
    a_q_scaled = {{2{dr_data[35]}}, dr_data[35:24], 2'b00};
    b_i_scaled = {{2{dr_data[23]}}, dr_data[23:12], 2'b00};
    b_q_scaled = {{2{dr_data[11]}}, dr_data[11:0], 2'b00};
    case (quadrant)
      2'd0: begin
        a_x_next[0] = a_i_scaled;
        a_y_next[0] = a_q_scaled;
        b_x_next[0] = b_i_scaled;
        b_y_next[0] = b_q_scaled;
      end
      2'd1: begin
        a_x_next[0] = a_q_scaled;
        a_y_next[0] = -a_i_scaled;
        b_x_next[0] = b_q_scaled;
        b_y_next[0] = -b_i_scaled;
      end
      2'd2: begin
        a_x_next[0] = -a_i_scaled;
        a_y_next[0] = -a_q_scaled;
        b_x_next[0] = -b_i_scaled;
        b_y_next[0] = -b_q_scaled;
      end
      default: begin
        a_x_next[0] = -a_q_scaled;
        a_y_next[0] = a_i_scaled;
        b_x_next[0] = -b_q_scaled;
        b_y_next[0] = b_i_scaled;
      end
    endcase

    // directions of the first three micro-rotations
    angle_work = 20'(signed'(phase_now[17:0]));
    for (int step = 0; step < 3; step++) begin
      direction_next[0][step] = 1'b0;
      if (step < CORDIC_STEPS) begin
        direction_next[0][step] = ~angle_work[19];
        angle_work = angle_work[19] ? angle_work + ANGLE[step] : angle_work - ANGLE[step];
      end
    end
    angle_next[0] = angle_work;

    // three micro-rotations per stage, directions one stage ahead
    for (int stage = 1; stage <= STAGES; stage++) begin
      a_x_work = a_x[stage-1];
      a_y_work = a_y[stage-1];
      b_x_work = b_x[stage-1];
      b_y_work = b_y[stage-1];
      for (int step = 0; step < 3; step++) begin
        if (3 * (stage - 1) + step < CORDIC_STEPS) begin
          a_x_shifted = a_x_work >>> (3 * (stage - 1) + step);
          a_y_shifted = a_y_work >>> (3 * (stage - 1) + step);
          b_x_shifted = b_x_work >>> (3 * (stage - 1) + step);
          b_y_shifted = b_y_work >>> (3 * (stage - 1) + step);
          if (direction[stage-1][step]) begin
            a_x_work = a_x_work + a_y_shifted;
            a_y_work = a_y_work - a_x_shifted;
            b_x_work = b_x_work + b_y_shifted;
            b_y_work = b_y_work - b_x_shifted;
          end else begin
            a_x_work = a_x_work - a_y_shifted;
            a_y_work = a_y_work + a_x_shifted;
            b_x_work = b_x_work - b_y_shifted;
            b_y_work = b_y_work + b_x_shifted;
          end
        end
      end
      a_x_next[stage] = a_x_work;
      a_y_next[stage] = a_y_work;
      b_x_next[stage] = b_x_work;
      b_y_next[stage] = b_y_work;

      if (stage < STAGES) begin
        angle_work = angle[stage-1];
        for (int step = 0; step < 3; step++) begin
          direction_next[stage][step] = 1'b0;
          if (3 * stage + step < CORDIC_STEPS) begin
            direction_next[stage][step] = ~angle_work[19];
            if (angle_work[19]) begin
              angle_work = angle_work + ANGLE[3 * stage + step];
            end else begin
              angle_work = angle_work - ANGLE[3 * stage + step];
            end
          end
        end
        angle_next[stage] = angle_work;
      end
    end

    // loop taps of the corrected A
    tap_i_sum = a_x_next[STAGES] + 16'sd2;
    tap_q_sum = a_y_next[STAGES] + 16'sd2;
  end

  always_ff @(posedge gclk) begin
    for (int stage = 0; stage <= STAGES; stage++) begin
      a_x[stage] <= a_x_next[stage];
      a_y[stage] <= a_y_next[stage];
      b_x[stage] <= b_x_next[stage];
      b_y[stage] <= b_y_next[stage];
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      angle[stage] <= angle_next[stage];
      direction[stage] <= direction_next[stage];
    end
    first_pipe <= {first_pipe[STAGES-1:0], dr_first};
    last_pipe <= {last_pipe[STAGES-1:0], dr_last};
    id_pipe <= {id_pipe[STAGES-1:0], dr_first ? ~segment_id : segment_id};
    index_pipe[0] <= dr_index;
    for (int stage = 1; stage <= STAGES; stage++) begin
      index_pipe[stage] <= index_pipe[stage-1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:0], dr_valid};
    end
  end

  // To the residual

  assign rs_valid = valid_pipe[STAGES];
  assign rs_first = first_pipe[STAGES];
  assign rs_last = last_pipe[STAGES];
  assign rs_seg_id = id_pipe[STAGES];

  always_ff @(posedge gclk) begin
    rs_ai <= 14'(tap_i_sum >>> 2);
    rs_aq <= 14'(tap_q_sum >>> 2);
    if (valid_pipe[STAGES-1] && first_pipe[STAGES-1]) begin
      rs_loop_shift <= segment_shift;
      rs_loop_mant <= segment_mantissa;
      rs_loop_thr <= segment_loop_threshold;
    end
  end

  // Gain correction and output saturation

  logic signed [12:0] a_i_corrected;
  logic signed [12:0] a_q_corrected;
  logic signed [12:0] b_i_corrected;
  logic signed [12:0] b_q_corrected;

  always_comb begin
    a_i_corrected = gain_correct(a_x[STAGES]);
    a_q_corrected = gain_correct(a_y[STAGES]);
    b_i_corrected = gain_correct(b_x[STAGES]);
    b_q_corrected = gain_correct(b_y[STAGES]);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= rs_valid;
    end
  end

  always_ff @(posedge gclk) begin
    rc_first <= rs_first;
    rc_last <= rs_last;
    rc_index <= index_pipe[STAGES];
    rc_ai <= a_i_corrected;
    rc_aq <= a_q_corrected;
    rc_bi <= b_i_corrected;
    rc_bq <= b_q_corrected;
    rc_data <= {saturate12(a_i_corrected), saturate12(a_q_corrected),
                saturate12(b_i_corrected), saturate12(b_q_corrected)};
    if (rs_valid && rs_first) begin
      rc_tag <= segment_tag;
      rc_det_thr <= segment_detect_threshold;
      rc_gate_open <= segment_gate_open;
      rc_prev_valid <= segment_prev_valid;
      rc_prev_phase <= segment_prev_phase;
      rc_prev_mag <= segment_prev_magnitude;
    end
  end

  // Stream checks

  no_bubble_in_segment: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && active && !dr_valid))
    else $error("bubble inside a segment");
  first_after_last: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && dr_valid && dr_first && active))
    else $error("segment started before the previous one ended");
  index_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && dr_valid && !dr_first && active && dr_index != index_pipe[0] + 8'd1))
    else $error("pair index out of order");
  last_is_pair_255: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && dr_valid && (dr_last != (dr_index == 8'd255))))
    else $error("last flag off pair 255");
  correction_with_pair: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && to_current && !dr_valid))
    else $error("correction for the running segment without a pair");
  retire_not_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && dr_valid && dr_last && to_retire))
    else $error("retiring register still taking corrections");

endmodule

// Interferometric bottom detector

module dbf_detector #(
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

  input  logic        rc_valid,
  input  logic        rc_first,
  input  logic        rc_last,
  input  logic [7:0]  rc_index,
  input  logic [12:0] rc_ai,
  input  logic [12:0] rc_aq,
  input  logic [12:0] rc_bi,
  input  logic [12:0] rc_bq,
  input  logic [BEAM_BITS+8:0] rc_tag,
  input  logic [15:0] rc_det_thr,
  input  logic        rc_gate_open,
  input  logic        rc_prev_valid,
  input  logic [15:0] rc_prev_phase,
  input  logic [14:0] rc_prev_mag,

  output logic        dst_wr_valid,
  output logic [BEAM_BITS:0] dst_wr_index,
  output logic [31:0] dst_wr_data,

  output logic        det_push,
  output logic [63:0] det_word,
  output logic        det_busy
);

  logic gclk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (drain_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Segment fields at entry

  logic [BEAM_BITS+8:0] entry_tag;
  logic [15:0] entry_threshold;
  logic        entry_gate_open;
  logic        entry_prev_valid;
  logic [15:0] entry_prev_phase;
  logic [14:0] entry_prev_magnitude;

  always_ff @(posedge gclk) begin
    if (rc_valid && rc_first) begin
      entry_tag <= rc_tag;
      entry_threshold <= rc_det_thr;
      entry_gate_open <= rc_gate_open;
      entry_prev_valid <= rc_prev_valid;
      entry_prev_phase <= rc_prev_phase;
      entry_prev_magnitude <= rc_prev_mag;
    end
  end

  // Product A times conjugate B

  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [7:0]         product_index;

  always_ff @(posedge gclk) begin
    product_ii <= 26'(signed'(rc_ai)) * 26'(signed'(rc_bi));
    product_qq <= 26'(signed'(rc_aq)) * 26'(signed'(rc_bq));
    product_qi <= 26'(signed'(rc_aq)) * 26'(signed'(rc_bi));
    product_iq <= 26'(signed'(rc_ai)) * 26'(signed'(rc_bq));
    product_first <= rc_first;
    product_last <= rc_last;
    product_index <= rc_index;
  end

  // Sums scaled into the vectoring range

  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;
  logic               vector_valid;
  logic               vector_first;
  logic               vector_last;
  logic [7:0]         vector_index;

  always_ff @(posedge gclk) begin
    vector_x <= 20'((27'(product_ii) + 27'(product_qq)) >>> 5);
    vector_y <= 20'((27'(product_qi) - 27'(product_iq)) >>> 5);
    vector_first <= product_first;
    vector_last <= product_last;
    vector_index <= product_index;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      product_valid <= rc_valid;
      vector_valid <= product_valid;
    end
  end

  // Phase and magnitude of each pair

  logic               pair_valid;
  logic signed [21:0] pair_x;
  logic signed [19:0] pair_angle;
  logic [9:0]         pair_side;
  logic               pair_first;
  logic               pair_last;
  logic [7:0]         pair_index;
  logic signed [15:0] pair_phase;
  logic [14:0]        pair_magnitude;

  dbf_vector_cordic #(
    .STEPS      (CORDIC_STEPS),
    .SIDE_WIDTH (10)
  ) u_cordic (
    .clk       (gclk),
    .rst_n     (rst_n),
    .valid_in  (vector_valid),
    .x_in      (vector_x),
    .y_in      (vector_y),
    .side_in   ({vector_first, vector_last, vector_index}),
    .valid_out (pair_valid),
    .x_out     (pair_x),
    .angle_out (pair_angle),
    .side_out  (pair_side)
  );

  assign pair_first = pair_side[9];
  assign pair_last = pair_side[8];
  assign pair_index = pair_side[7:0];
  assign pair_phase = 16'(pair_angle >>> 4);
  assign pair_magnitude = 15'(pair_x >>> 4);

  // Crossing search

  logic [BEAM_BITS+8:0] search_tag;
  logic [15:0]        search_threshold;
  logic               search_gate_open;
  logic signed [15:0] last_phase;
  logic [14:0]        last_magnitude;
  logic               found;
  logic [15:0]        best_sum;
  logic [7:0]         best_index;
  logic [14:0]        best_magnitude_before;
  logic [13:0]        best_abs_before;
  logic [14:0]        best_magnitude_after;
  logic [13:0]        best_abs_after;

  logic signed [15:0] before_phase;
  logic [14:0]        before_magnitude;
  logic               before_valid;
  logic               gate_open;
  logic [15:0]        threshold;
  logic               before_small;
  logic               after_small;
  logic [13:0]        before_abs;
  logic [13:0]        after_abs;
  logic [15:0]        crossing_sum;
  logic               qualifies;
  logic               better;
  logic               found_next;
  logic [15:0]        best_sum_next;
  logic [7:0]         best_index_next;
  logic [14:0]        best_magnitude_before_next;
  logic [13:0]        best_abs_before_next;
  logic [14:0]        best_magnitude_after_next;
  logic [13:0]        best_abs_after_next;
  logic [BEAM_BITS+8:0] tag_now;

  always_comb begin
    // pair 0 takes the stored pair and the entering fields
    before_phase = pair_first ? signed'(entry_prev_phase) : last_phase;
    before_magnitude = pair_first ? entry_prev_magnitude : last_magnitude;
    before_valid = pair_first ? entry_prev_valid : 1'b1;
    gate_open = pair_first ? entry_gate_open : search_gate_open;
    threshold = pair_first ? entry_threshold : search_threshold;
    tag_now = pair_first ? entry_tag : search_tag;

    // both phases inside a quarter turn
    before_small = (before_phase > -16'sd16384) && (before_phase < 16'sd16384);
    after_small = (pair_phase > -16'sd16384) && (pair_phase < 16'sd16384);
    before_abs = before_phase[15] ? 14'(-before_phase) : before_phase[13:0];
    after_abs = pair_phase[15] ? 14'(-pair_phase) : pair_phase[13:0];
    crossing_sum = 16'(before_magnitude) + 16'(pair_magnitude);
    qualifies = before_valid && gate_open && before_small && after_small
             && (before_phase[15] != pair_phase[15]) && crossing_sum > threshold;
    better = qualifies && (pair_first || !found || crossing_sum > best_sum);

    found_next = qualifies || (found && !pair_first);
    best_sum_next = better ? crossing_sum : best_sum;
    best_index_next = better ? pair_index : best_index;
    best_magnitude_before_next = better ? before_magnitude : best_magnitude_before;
    best_abs_before_next = better ? before_abs : best_abs_before;
    best_magnitude_after_next = better ? pair_magnitude : best_magnitude_after;
    best_abs_after_next = better ? after_abs : best_abs_after;
  end

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      last_phase <= pair_phase;
      last_magnitude <= pair_magnitude;
      found <= found_next;
      best_sum <= best_sum_next;
      best_index <= best_index_next;
      best_magnitude_before <= best_magnitude_before_next;
      best_abs_before <= best_abs_before_next;
      best_magnitude_after <= best_magnitude_after_next;
      best_abs_after <= best_abs_after_next;
    end
    if (pair_valid && pair_first) begin
      search_tag <= entry_tag;
      search_threshold <= entry_threshold;
      search_gate_open <= entry_gate_open;
    end
  end

  // Detector state of the beam

  logic segment_end;

  assign segment_end = drain_en && pair_valid && pair_last;

  always_ff @(posedge gclk) begin
    if (pair_valid && pair_last) begin
      dst_wr_index <= tag_now[BEAM_BITS+8:8];
      dst_wr_data <= {1'b1, pair_magnitude, pair_phase};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_wr_valid <= 1'b0;
    end else begin
      dst_wr_valid <= segment_end;
    end
  end

  // Iterative multiplier and divider

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    TOTAL,
    DIVIDE,
    FINISH
  } work_state_t;

  work_state_t work_state;
  logic [3:0]  work_count;
  logic        work_clock_enable;
  logic        work_clk;

  logic        work_found;
  logic [BEAM_BITS+8:0] work_tag;
  logic [15:0] work_sum;
  logic [7:0]  work_index;
  logic [28:0] weight_before;
  logic [28:0] weight_after;
  logic [28:0] multiplicand_before;
  logic [28:0] multiplicand_after;
  logic [13:0] multiplier_before;
  logic [13:0] multiplier_after;
  logic [29:0] divisor;
  logic [30:0] remainder;
  logic [8:0]  quotient;
  logic [31:0] difference;
  logic [8:0]  pair_before;
  logic [8:0]  fraction;
  logic [16:0] crossing_range;

  assign work_clock_enable = segment_end || work_state != IDLE;

  clock_gate u_work_cg (
    .clk         (clk),
    .enable      (work_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state <= IDLE;
      work_count <= 4'd0;
    end else begin
      case (work_state)
        IDLE: begin
          if (segment_end) begin
            work_state <= MULTIPLY;
            work_count <= 4'd13;
          end
        end
        MULTIPLY: begin
          work_count <= work_count - 4'd1;
          if (work_count == 4'd0) begin
            work_state <= TOTAL;
          end
        end
        TOTAL: begin
          work_state <= DIVIDE;
          work_count <= 4'd8;
        end
        DIVIDE: begin
          work_count <= work_count - 4'd1;
          if (work_count == 4'd0) begin
            work_state <= FINISH;
          end
        end
        default: begin
          work_state <= IDLE;
        end
      endcase
    end
  end

  // range in 1/256 pair, counted from pair 0 of the segment
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign pair_before = {1'b0, work_index} - 9'd1;
  assign fraction = (divisor == 30'd0) ? 9'd0 : quotient;
  assign crossing_range = {pair_before, 8'd0} + {8'd0, fraction};

  always_ff @(posedge work_clk) begin
    case (work_state)
      IDLE: begin
        if (segment_end) begin
          work_found <= found_next;
          work_tag <= tag_now;
          work_sum <= best_sum_next;
          work_index <= best_index_next;
          multiplicand_before <= 29'(best_magnitude_before_next);
          multiplicand_after <= 29'(best_magnitude_after_next);
          multiplier_before <= best_abs_before_next;
          multiplier_after <= best_abs_after_next;
          weight_before <= 29'd0;
          weight_after <= 29'd0;
        end
      end
      MULTIPLY: begin
        if (multiplier_before[0]) begin
          weight_before <= weight_before + multiplicand_before;
        end
        if (multiplier_after[0]) begin
          weight_after <= weight_after + multiplicand_after;
        end
        multiplicand_before <= multiplicand_before << 1;
        multiplicand_after <= multiplicand_after << 1;
        multiplier_before <= multiplier_before >> 1;
        multiplier_after <= multiplier_after >> 1;
      end
      TOTAL: begin
        remainder <= 31'(weight_before);
        divisor <= 30'(weight_before) + 30'(weight_after);
      end
      DIVIDE: begin
        quotient <= {quotient[7:0], ~difference[31]};
        remainder <= (difference[31] ? remainder : difference[30:0]) << 1;
      end
      default: begin
        // beam bits above 7 go in the lowest reserved bits, above the swath
        if (work_found) begin
          det_word <= {1'b1, 13'(work_tag[BEAM_BITS+7:8] >> 8), work_tag[BEAM_BITS+8], work_tag[15:0],
                       crossing_range, work_sum};
        end else begin
          det_word <= {1'b0, 13'(work_tag[BEAM_BITS+7:8] >> 8), work_tag[BEAM_BITS+8], work_tag[15:0],
                       17'd0, 16'd0};
        end
      end
    endcase
  end

  // Detection handshake to the output queue

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_push <= 1'b0;
      det_busy <= 1'b0;
    end else begin
      det_push <= work_state == FINISH;
      if (work_state == FINISH) begin
        det_busy <= 1'b0;
      end else if (drain_en && rc_valid && rc_last) begin
        det_busy <= 1'b1;
      end
    end
  end

  // Detection checks

  one_detection_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_en && rc_valid && rc_last && det_busy))
    else $error("segment ended while the previous detection is still in work");
  divider_free_at_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(segment_end && work_state != IDLE))
    else $error("segment ended while the divider is busy");

endmodule

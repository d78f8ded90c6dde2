// Residual phase rate and loop gain

module dbf_residual #(
  parameter int CORDIC_STEPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain_en,

  input  logic        rs_valid,
  input  logic        rs_first,
  input  logic        rs_last,
  input  logic        rs_seg_id,
  input  logic [13:0] rs_ai,
  input  logic [13:0] rs_aq,
  input  logic [3:0]  rs_loop_shift,
  input  logic [2:0]  rs_loop_mant,
  input  logic [14:0] rs_loop_thr,

  output logic        corr_valid,
  output logic        corr_last,
  output logic        corr_seg_id,
  output logic [22:0] corr
);

  logic gclk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (drain_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Loop gain of the entering segment

  logic [3:0]  entry_shift;
  logic [2:0]  entry_mantissa;
  logic [14:0] entry_threshold;

  always_ff @(posedge gclk) begin
    if (rs_valid && rs_first) begin
      entry_shift <= rs_loop_shift;
      entry_mantissa <= rs_loop_mant;
      entry_threshold <= rs_loop_thr;
    end
  end

  // Conjugate product with the previous tap

  logic signed [13:0] tap_i;
  logic signed [13:0] tap_q;
  logic signed [13:0] previous_i;
  logic signed [13:0] previous_q;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_qi;
  logic signed [27:0] product_iq;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_id;

  assign tap_i = signed'(rs_ai);
  assign tap_q = signed'(rs_aq);

  always_ff @(posedge gclk) begin
    if (rs_valid) begin
      previous_i <= tap_i;
      previous_q <= tap_q;
    end
    product_ii <= 28'(tap_i) * 28'(previous_i);
    product_qq <= 28'(tap_q) * 28'(previous_q);
    product_qi <= 28'(tap_q) * 28'(previous_i);
    product_iq <= 28'(tap_i) * 28'(previous_q);
    product_first <= rs_first;
    product_last <= rs_last;
    product_id <= rs_seg_id;
  end

  // Sums scaled into the vectoring range

  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;
  logic               vector_valid;
  logic               vector_first;
  logic               vector_last;
  logic               vector_id;

  always_ff @(posedge gclk) begin
    vector_x <= 20'((29'(product_ii) + 29'(product_qq)) >>> 6);
    vector_y <= 20'((29'(product_qi) - 29'(product_iq)) >>> 6);
    vector_first <= product_first;
    vector_last <= product_last;
    vector_id <= product_id;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      product_valid <= rs_valid;
      vector_valid <= product_valid;
    end
  end

  // Residual angle and magnitude

  logic               residual_valid;
  logic signed [21:0] residual_x;
  logic signed [19:0] residual_angle;
  logic [2:0]         residual_side;

  dbf_vector_cordic #(
    .STEPS      (CORDIC_STEPS),
    .SIDE_WIDTH (3)
  ) u_cordic (
    .clk       (gclk),
    .rst_n     (rst_n),
    .valid_in  (vector_valid),
    .x_in      (vector_x),
    .y_in      (vector_y),
    .side_in   ({vector_first, vector_last, vector_id}),
    .valid_out (residual_valid),
    .x_out     (residual_x),
    .angle_out (residual_angle),
    .side_out  (residual_side)
  );

  // Gated and scaled correction

  logic [3:0]         loop_shift;
  logic [2:0]         loop_mantissa;
  logic [14:0]        loop_threshold;
  logic [14:0]        magnitude;
  logic signed [22:0] scaled;
  logic signed [22:0] rounding;
  logic signed [22:0] correction;

  always_comb begin
    magnitude = 15'(residual_x >>> 5);
    rounding = (loop_shift == 4'd0) ? 23'sd0 : 23'sd1 <<< (loop_shift - 4'd1);
    scaled = 23'(residual_angle) * 23'(signed'({1'b0, loop_mantissa})) + rounding;
    correction = scaled >>> loop_shift;

    // gate on the magnitude, pair 0 has no predecessor
    if (residual_side[2] || magnitude < loop_threshold) begin
      correction = 23'sd0;
    end
  end

  // The gain changes as pair 0 passes, because pair 0 takes no correction.
  always_ff @(posedge gclk) begin
    if (residual_valid && residual_side[2]) begin
      loop_shift <= entry_shift;
      loop_mantissa <= entry_mantissa;
      loop_threshold <= entry_threshold;
    end
    corr <= correction;
    corr_last <= residual_side[1];
    corr_seg_id <= residual_side[0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= residual_valid;
    end
  end

endmodule

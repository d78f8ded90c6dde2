// Doppler estimator
module dbf_doppler #(
  parameter int CORDIC_STEPS = 12,
  parameter int BEAM_BITS = 8,
  parameter int STATE_BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_valid,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic [23:0] frame_sample,
  input  logic [BEAM_BITS+8:0] frame_tag,

  input  logic        clear_active,
  input  logic [8:0]  clear_index,

  output logic [STATE_BANKS-1:0] send_cs,
  output logic        send_we,
  output logic [8:0]  send_addr,
  output logic [31:0] send_wdata,
  input  logic [32*STATE_BANKS-1:0] send_rdata,

  output logic        estimate_valid,
  output logic [19:0] estimate,
  output logic        estimate_pred
);

  logic        send_read;
  logic        send_write;
  logic        read_pending;
  logic [31:0] send_data;
  logic        read_bank;
  logic        select_bank;
  logic [31:0] send_bank [STATE_BANKS];

  logic        forward_valid;
  logic [BEAM_BITS:0] forward_index;
  logic [31:0] forward_word;

  // pipeline flags
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_hit;
  logic [7:0]  stage1_segment;
  logic [23:0] stage1_sample;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_hit;
  logic [7:0]  stage2_segment;
  logic [23:0] stage2_sample;
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_pred;
  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_last;
  logic        stage4_pred;
  logic        stage5_valid;
  logic        stage5_first;
  logic        stage5_last;
  logic        stage5_pred;

  // predecessor and operands
  logic [31:0] stored_word;
  logic        predecessor;
  logic        segment_pred;
  logic        current_pred;
  logic [23:0] last_sample;
  logic [23:0] previous_sample;
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  // products and sums
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic signed [32:0] accumulator_real;
  logic signed [32:0] accumulator_imag;

  logic        cordic_start;
  logic        start_pred;

  // send memory, written at completion and read at the first pair
  assign send_write = clear_active | (frame_valid & frame_last);
  assign send_read = !clear_active & frame_valid & frame_first;
  assign send_we = send_write;
  assign send_addr = clear_active ? clear_index : frame_tag[16:8];
  assign send_wdata = clear_active ? {8'd255, 24'd0} : {frame_tag[7:0], frame_sample};

  // the sweep writes every bank, a segment only its swath's bank
  always_comb begin
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      send_cs[bank] = clear_active | ((send_write | send_read) & (STATE_BANKS == 1 || frame_tag[BEAM_BITS+8] == 1'(bank)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      read_pending <= send_read;
      if (!clear_active & frame_valid & frame_last) begin
        forward_valid <= 1'b1;
      end
    end
  end

  // last write, forwarded to a next segment with the same index
  always_ff @(posedge clk) begin
    if (frame_valid & frame_last) begin
      forward_index <= frame_tag[BEAM_BITS+8:8];
      forward_word <= {frame_tag[7:0], frame_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (STATE_BANKS == 1 && read_pending) begin
      send_data <= send_rdata[31:0];
    end
  end

  // Capture each bank at its own pins, and select the swath's word in the
  // next cycle, because a multiplexer between far banks would load the
  // macro outputs in the half cycle that they have.
  always_ff @(posedge clk) begin
    if (STATE_BANKS == 2 && send_read) begin
      read_bank <= frame_tag[BEAM_BITS+8];
    end
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      if (STATE_BANKS == 2 && read_pending && read_bank == 1'(bank)) begin
        send_bank[bank] <= send_rdata[32*bank +: 32];
      end
    end
    if (STATE_BANKS == 2 && read_pending) begin
      select_bank <= read_bank;
    end
  end

  // align the pairs with the send memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= frame_valid & !clear_active;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= frame_first;
    stage1_last <= frame_last;
    stage1_hit <= forward_valid & (forward_index == frame_tag[BEAM_BITS+8:8]);
    stage1_segment <= frame_tag[7:0];
    stage1_sample <= frame_sample;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_hit <= stage1_hit;
    stage2_segment <= stage1_segment;
    stage2_sample <= stage1_sample;
  end

  // predecessor rule
  assign stored_word = stage2_hit ? forward_word : (STATE_BANKS == 2 ? send_bank[select_bank] : send_data);
  assign predecessor = (stage2_segment != 8'd0) & (stage2_segment == stored_word[31:24] + 8'd1);
  assign segment_pred = stage2_first ? predecessor : current_pred;
  // pair 0 uses the stored sample only when the segment has a predecessor
  assign previous_sample = stage2_first ? (predecessor ? stored_word[23:0] : 24'd0) : last_sample;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      last_sample <= stage2_sample;
      current_pred <= segment_pred;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_pred <= segment_pred;
    current_i <= stage2_sample[23:12];
    current_q <= stage2_sample[11:0];
    previous_i <= previous_sample[23:12];
    previous_q <= previous_sample[11:0];
  end

  // lag-one conjugate product
  always_ff @(posedge clk) begin
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_pred <= stage3_pred;
    product_ii <= current_i * previous_i;
    product_qq <= current_q * previous_q;
    product_qi <= current_q * previous_i;
    product_iq <= current_i * previous_q;
  end

  always_ff @(posedge clk) begin
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
    stage5_pred <= stage4_pred;
    sum_real <= 25'(product_ii) + 25'(product_qq);
    sum_imag <= 25'(product_qi) - 25'(product_iq);
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      if (stage5_first) begin
        accumulator_real <= 33'(sum_real);
        accumulator_imag <= 33'(sum_imag);
      end else begin
        accumulator_real <= accumulator_real + 33'(sum_real);
        accumulator_imag <= accumulator_imag + 33'(sum_imag);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start <= 1'b0;
      start_pred <= 1'b0;
      estimate_pred <= 1'b0;
    end else begin
      cordic_start <= stage5_valid & stage5_last;
      if (stage5_valid & stage5_last) begin
        start_pred <= stage5_pred;
      end
      if (cordic_start) begin
        estimate_pred <= start_pred;
      end
    end
  end

  dbf_estimate_cordic #(
    .STEPS (CORDIC_STEPS)
  ) u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .real_in (accumulator_real),
    .imag_in (accumulator_imag),
    .done    (estimate_valid),
    .angle   (estimate)
  );

endmodule

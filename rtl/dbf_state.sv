// Beam state memories and segment start values
module dbf_state (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [8:0]  head_index,
  input  logic [19:0] head_estimate,
  input  logic        head_pred,
  input  logic [18:0] head_reseed_threshold,
  input  logic        start_take,
  output logic        start_ready,
  output logic [19:0] start_phase,
  output logic [18:0] start_increment,
  output logic        start_prev_valid,
  output logic [15:0] start_prev_phase,
  output logic [14:0] start_prev_mag,
  output logic        reseed_pulse,

  input  logic        trk_wr_valid,
  input  logic [8:0]  trk_wr_index,
  input  logic [31:0] trk_wr_data,
  input  logic        dst_wr_valid,
  input  logic [8:0]  dst_wr_index,
  input  logic [31:0] dst_wr_data,

  output logic        clear_active,
  output logic [8:0]  clear_index,
  output logic        sweep_done_next,

  output logic        trk_cs,
  output logic        trk_we,
  output logic [8:0]  trk_addr,
  output logic [31:0] trk_wdata,
  input  logic [31:0] trk_rdata,
  output logic        dst_cs,
  output logic        dst_we,
  output logic [8:0]  dst_addr,
  output logic [31:0] dst_wdata,
  input  logic [31:0] dst_rdata
);

  // write-backs not yet done, in segment order
  logic [8:0]  pending_index [4];
  logic        pending_track [4];
  logic        pending_detect [4];
  logic [1:0]  pending_push_ptr;
  logic [1:0]  track_done_ptr;
  logic [1:0]  detect_done_ptr;
  logic        pending_full;
  logic        interlock;

  // prefetch
  logic        fetch;
  logic        fetch_read;
  logic        fetch_compare;
  logic        fetch_decide;
  logic        fetch_busy;
  logic [31:0] track_word;
  logic [31:0] detect_word;
  logic signed [20:0] difference;
  logic        state_valid;
  logic [20:0] magnitude;
  logic        exceeds;
  logic        seed;
  logic [18:0] estimate_saturated;

  // clear sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index <= 9'd0;
    end else if (clear_active) begin
      clear_active <= (clear_index != 9'd511);
      clear_index <= clear_index + 9'd1;
    end
  end

  assign sweep_done_next = !clear_active | (clear_index == 9'd511);

  // same-index interlock
  always_comb begin
    interlock = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if ((pending_track[entry] | pending_detect[entry]) & (pending_index[entry] == head_index)) begin
        interlock = 1'b1;
      end
    end
  end

  assign pending_full = pending_track[pending_push_ptr] | pending_detect[pending_push_ptr];

  // read both words when neither memory is written this cycle
  assign fetch_busy = fetch_read | fetch_compare | fetch_decide | start_ready;
  assign fetch = head_valid & !clear_active & !fetch_busy & !interlock & !pending_full & !trk_wr_valid & !dst_wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        pending_track[entry] <= 1'b0;
        pending_detect[entry] <= 1'b0;
      end
      pending_push_ptr <= 2'd0;
      track_done_ptr <= 2'd0;
      detect_done_ptr <= 2'd0;
    end else begin
      if (fetch) begin
        pending_track[pending_push_ptr] <= 1'b1;
        pending_detect[pending_push_ptr] <= 1'b1;
        pending_push_ptr <= pending_push_ptr + 2'd1;
      end
      if (trk_wr_valid) begin
        pending_track[track_done_ptr] <= 1'b0;
        track_done_ptr <= track_done_ptr + 2'd1;
      end
      if (dst_wr_valid) begin
        pending_detect[detect_done_ptr] <= 1'b0;
        detect_done_ptr <= detect_done_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      pending_index[pending_push_ptr] <= head_index;
    end
  end

  // memory ports, the sweep first and the read last
  always_comb begin
    trk_cs = clear_active | trk_wr_valid | fetch;
    trk_we = clear_active | trk_wr_valid;
    trk_addr = clear_active ? clear_index : (trk_wr_valid ? trk_wr_index : head_index);
    trk_wdata = clear_active ? 32'd0 : trk_wr_data;
    dst_cs = clear_active | dst_wr_valid | fetch;
    dst_we = clear_active | dst_wr_valid;
    dst_addr = clear_active ? clear_index : (dst_wr_valid ? dst_wr_index : head_index);
    dst_wdata = clear_active ? 32'd0 : dst_wr_data;
  end

  // prefetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      fetch_compare <= 1'b0;
      fetch_decide <= 1'b0;
      start_ready <= 1'b0;
      reseed_pulse <= 1'b0;
    end else begin
      fetch_read <= fetch;
      fetch_compare <= fetch_read;
      fetch_decide <= fetch_compare;
      reseed_pulse <= fetch_decide & seed;
      if (fetch_decide) begin
        start_ready <= 1'b1;
      end else if (start_take) begin
        start_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      track_word <= trk_rdata;
      detect_word <= dst_rdata;
    end
  end

  // seed rule
  always_ff @(posedge clk) begin
    if (fetch_compare) begin
      difference <= {head_estimate[19], head_estimate} - {{2{track_word[18]}}, track_word[18:0]};
      state_valid <= track_word[31] & head_pred;
    end
  end

  assign magnitude = difference[20] ? -difference : difference;
  assign exceeds = magnitude > {2'b00, head_reseed_threshold};
  assign seed = !state_valid | exceeds;

  // saturate the estimate to 19 bits
  always_comb begin
    if (head_estimate[19] == head_estimate[18]) begin
      estimate_saturated = head_estimate[18:0];
    end else if (head_estimate[19]) begin
      estimate_saturated = 19'h40000;
    end else begin
      estimate_saturated = 19'h3FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_decide) begin
      start_phase <= seed ? 20'd0 : {track_word[30:19], 8'd0};
      start_increment <= seed ? estimate_saturated : track_word[18:0];
      start_prev_valid <= detect_word[31] & head_pred;
      start_prev_phase <= detect_word[15:0];
      start_prev_mag <= detect_word[30:16];
    end
  end

endmodule

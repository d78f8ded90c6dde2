// Beam state memories and segment start values
module dbf_state #(
  parameter int BEAM_BITS = 8,
  parameter int STATE_BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [BEAM_BITS:0] head_index,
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
  input  logic [BEAM_BITS:0] trk_wr_index,
  input  logic [31:0] trk_wr_data,
  input  logic        dst_wr_valid,
  input  logic [BEAM_BITS:0] dst_wr_index,
  input  logic [31:0] dst_wr_data,

  output logic        clear_active,
  output logic [8:0]  clear_index,
  output logic        sweep_done_next,

  output logic [STATE_BANKS-1:0] trk_cs,
  output logic [STATE_BANKS-1:0] trk_we,
  output logic [9*STATE_BANKS-1:0] trk_addr,
  output logic [31:0] trk_wdata,
  input  logic [32*STATE_BANKS-1:0] trk_rdata,
  output logic [STATE_BANKS-1:0] dst_cs,
  output logic [STATE_BANKS-1:0] dst_we,
  output logic [9*STATE_BANKS-1:0] dst_addr,
  output logic [31:0] dst_wdata,
  input  logic [32*STATE_BANKS-1:0] dst_rdata
);

  // write-backs not yet done, in segment order
  logic [BEAM_BITS:0] pending_index [4];
  logic        pending_track [4];
  logic        pending_detect [4];
  logic [1:0]  pending_push_ptr;
  logic [1:0]  track_done_ptr;
  logic [1:0]  detect_done_ptr;
  logic        pending_full;
  logic        interlock;
  logic        interlock_held;
  logic        head_moved;
  logic        fetch_blocked;

  // prefetch
  logic        fetch;
  logic        fetch_read;
  logic        fetch_compare;
  logic        fetch_decide;
  logic        fetch_busy;
  logic [31:0] track_word;
  logic [31:0] detect_word;
  logic        read_bank;
  logic [31:0] track_bank [STATE_BANKS];
  logic [31:0] detect_bank [STATE_BANKS];
  logic        stored_valid;
  logic [18:0] stored_increment;
  logic        track_write;
  logic        detect_write;
  logic        head_read;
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

  // With banks the interlock is registered, because the wider compare in
  // front of the fetch's fan-out to four macros and the pending entries is
  // too long for one cycle. A stale value can only delay a fetch, since a new
  // pending entry keeps the fetch busy and the cycle after the head moves is
  // skipped.
  assign fetch_blocked = STATE_BANKS == 2 ? interlock_held | head_moved : interlock;

  // read both words when neither memory is written this cycle, or with
  // banks, when neither is written in the head's bank
  assign fetch_busy = fetch_read | fetch_compare | fetch_decide | start_ready;
  assign fetch = head_valid & !clear_active & !fetch_busy & !fetch_blocked & !pending_full
               & !(trk_wr_valid & (STATE_BANKS == 1 || trk_wr_index[BEAM_BITS] == head_index[BEAM_BITS]))
               & !(dst_wr_valid & (STATE_BANKS == 1 || dst_wr_index[BEAM_BITS] == head_index[BEAM_BITS]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        pending_track[entry] <= 1'b0;
        pending_detect[entry] <= 1'b0;
      end
      pending_push_ptr <= 2'd0;
      track_done_ptr <= 2'd0;
      detect_done_ptr <= 2'd0;
      if (STATE_BANKS == 2) begin
        interlock_held <= 1'b0;
        head_moved <= 1'b0;
      end
    end else begin
      if (STATE_BANKS == 2) begin
        interlock_held <= interlock;
        head_moved <= start_take;
      end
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
  // A bank takes the writes and reads of its swath, and the sweep writes
  // every bank at once.
  always_comb begin
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      track_write = trk_wr_valid & (STATE_BANKS == 1 || trk_wr_index[BEAM_BITS] == 1'(bank));
      detect_write = dst_wr_valid & (STATE_BANKS == 1 || dst_wr_index[BEAM_BITS] == 1'(bank));
      head_read = fetch & (STATE_BANKS == 1 || head_index[BEAM_BITS] == 1'(bank));
      trk_cs[bank] = clear_active | track_write | head_read;
      trk_we[bank] = clear_active | track_write;
      trk_addr[9*bank +: 9] = clear_active ? clear_index : (track_write ? trk_wr_index[8:0] : head_index[8:0]);
      dst_cs[bank] = clear_active | detect_write | head_read;
      dst_we[bank] = clear_active | detect_write;
      dst_addr[9*bank +: 9] = clear_active ? clear_index : (detect_write ? dst_wr_index[8:0] : head_index[8:0]);
    end
    trk_wdata = clear_active ? 32'd0 : trk_wr_data;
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

  // Capture each bank at its own pins and select the head's bank in the
  // next cycle, in the compare stage. A multiplexer between banks that lie
  // far apart would load the macro outputs in their half cycle.
  always_ff @(posedge clk) begin
    if (STATE_BANKS == 2 && fetch) begin
      read_bank <= head_index[BEAM_BITS];
    end
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      if (STATE_BANKS == 2 && fetch_read && read_bank == 1'(bank)) begin
        track_bank[bank] <= trk_rdata[32*bank +: 32];
        detect_bank[bank] <= dst_rdata[32*bank +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (STATE_BANKS == 1 && fetch_read) begin
      track_word <= trk_rdata[31:0];
      detect_word <= dst_rdata[31:0];
    end
    if (STATE_BANKS == 2 && fetch_compare) begin
      track_word <= track_bank[read_bank];
      detect_word <= detect_bank[read_bank];
    end
  end

  assign stored_valid = STATE_BANKS == 2 ? track_bank[read_bank][31] : track_word[31];
  assign stored_increment = STATE_BANKS == 2 ? track_bank[read_bank][18:0] : track_word[18:0];

  // seed rule
  always_ff @(posedge clk) begin
    if (fetch_compare) begin
      difference <= {head_estimate[19], head_estimate} - {{2{stored_increment[18]}}, stored_increment};
      state_valid <= stored_valid & head_pred;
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

  // Interlock check
  // With banks the fetch reads the registered interlock, which is safe only
  // if the live compare never finds the fetched index pending.
  fetch_with_pending_index: assert property (@(posedge clk) disable iff (!rst_n)
    !(STATE_BANKS == 2 && fetch && interlock))
    else $error("fetch of an index that still waits for its write-back");

endmodule

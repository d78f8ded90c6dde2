// Segment buffer
module dbf_segbuf #(
  parameter int BEAM_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_en,

  input  logic        frame_valid,
  input  logic        frame_last,
  input  logic [7:0]  frame_index,
  input  logic [47:0] frame_data,
  input  logic [BEAM_BITS+8:0] frame_tag,
  input  logic [57:0] segment_set,

  input  logic        estimate_valid,
  input  logic [19:0] estimate,
  input  logic        estimate_pred,

  output logic        head_valid,
  output logic [BEAM_BITS:0] head_index,
  output logic [19:0] head_estimate,
  output logic        head_pred,
  output logic [18:0] head_reseed_threshold,
  input  logic        start_ready,
  input  logic [19:0] start_phase,
  input  logic [18:0] start_increment,
  input  logic        start_prev_valid,
  input  logic [15:0] start_prev_phase,
  input  logic [14:0] start_prev_mag,
  output logic        start_take,

  output logic        read_free,

  output logic        ram_cs,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata0,
  output logic [31:0] ram_wdata1,
  output logic [31:0] ram_wdata2,
  output logic [31:0] ram_wdata3,
  input  logic [31:0] ram_rdata0,
  input  logic [31:0] ram_rdata1,
  input  logic [31:0] ram_rdata2,
  input  logic [31:0] ram_rdata3,

  output logic        dr_valid,
  output logic        dr_first,
  output logic        dr_last,
  output logic [7:0]  dr_index,
  output logic [47:0] dr_data,
  output logic [BEAM_BITS+8:0] dr_tag,
  output logic [19:0] dr_phase0,
  output logic [18:0] dr_inc0,
  output logic [3:0]  dr_loop_shift,
  output logic [2:0]  dr_loop_mant,
  output logic [14:0] dr_loop_thr,
  output logic [15:0] dr_det_thr,
  output logic        dr_gate_open,
  output logic        dr_prev_valid,
  output logic [15:0] dr_prev_phase,
  output logic [14:0] dr_prev_mag
);

  // even cycles write, odd cycles read
  logic        slot;

  // write packing
  logic [47:0] even_pair;
  logic [95:0] word_data;
  logic [7:0]  word_addr;
  logic        word_last;
  logic        word_pending;
  logic        fill_base;
  logic        write_now;

  // descriptors
  logic        descriptor_valid [2];
  logic        descriptor_estimated [2];
  logic        descriptor_written [2];
  logic        descriptor_started [2];
  logic        descriptor_base [2];
  logic [BEAM_BITS+8:0] descriptor_tag [2];
  logic [57:0] descriptor_set [2];
  logic [19:0] descriptor_estimate [2];
  logic        descriptor_pred [2];
  logic        push_ptr;
  logic        head_ptr;
  logic        read_ptr;
  logic        push;
  logic        released [2];

  // read engine
  logic        read_active;
  logic        read_base;
  logic [6:0]  read_word;
  logic        read_start;
  logic        read_issue;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;

  // capture registers
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [95:0] capture_data;

  // skid buffer
  logic [95:0] skid_data [2];
  logic        skid_first [2];
  logic        skid_last [2];
  logic [1:0]  skid_count;
  logic        skid_half;
  logic [1:0]  count_after_pop;
  logic        room;

  // serialiser
  logic        source_skid;
  logic        source_valid;
  logic [95:0] source_word;
  logic        source_first;
  logic        source_last;
  logic        source_half;
  logic [47:0] next_pair;
  logic        next_first;
  logic        next_last;
  logic        present;
  logic        consume;
  logic        pop_word;

  logic        unused_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // pack an even and an odd pair into one word
  always_ff @(posedge clk) begin
    if (frame_valid & !frame_index[0]) begin
      even_pair <= frame_data;
    end
    if (frame_valid & frame_index[0]) begin
      word_data <= {even_pair, frame_data};
      word_addr <= {fill_base, frame_index[7:1]};
      word_last <= frame_last;
    end
  end

  assign write_now = word_pending & !slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      fill_base <= 1'b0;
    end else begin
      if (frame_valid & frame_index[0]) begin
        word_pending <= 1'b1;
      end else if (write_now) begin
        word_pending <= 1'b0;
      end
      if (frame_valid & frame_last) begin
        fill_base <= !fill_base;
      end
    end
  end

  // descriptor ring
  assign push = frame_valid & frame_last;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      released[entry] = descriptor_valid[entry] & descriptor_estimated[entry] & descriptor_written[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        descriptor_valid[entry] <= 1'b0;
        descriptor_estimated[entry] <= 1'b0;
        descriptor_written[entry] <= 1'b0;
        descriptor_started[entry] <= 1'b0;
      end
      push_ptr <= 1'b0;
      head_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      if (push) begin
        descriptor_valid[push_ptr] <= 1'b1;
        descriptor_estimated[push_ptr] <= 1'b0;
        descriptor_written[push_ptr] <= 1'b0;
        descriptor_started[push_ptr] <= 1'b0;
        push_ptr <= !push_ptr;
      end
      if (estimate_valid) begin
        descriptor_estimated[!push_ptr] <= 1'b1;
      end
      if (write_now & word_last) begin
        descriptor_written[!push_ptr] <= 1'b1;
      end
      if (read_start) begin
        descriptor_started[read_ptr] <= 1'b1;
        read_ptr <= !read_ptr;
      end
      if (start_take) begin
        descriptor_valid[head_ptr] <= 1'b0;
        head_ptr <= !head_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      descriptor_base[push_ptr] <= fill_base;
      descriptor_tag[push_ptr] <= frame_tag;
      descriptor_set[push_ptr] <= segment_set;
    end
    if (estimate_valid) begin
      descriptor_estimate[!push_ptr] <= estimate;
      descriptor_pred[!push_ptr] <= estimate_pred;
    end
  end

  // oldest segment, for the state prefetch
  assign head_valid = released[head_ptr];
  assign head_index = descriptor_tag[head_ptr][BEAM_BITS+8:8];
  assign head_estimate = descriptor_estimate[head_ptr];
  assign head_pred = descriptor_pred[head_ptr];
  assign head_reseed_threshold = descriptor_set[head_ptr][40:22];

  // read engine
  assign read_start = !read_active & released[read_ptr] & !descriptor_started[read_ptr];

  // Issue a read only when the skid buffer, after this cycle's pop, has room for
  // the word in the capture register and for the new one, so a stall never drops read data.
  assign count_after_pop = skid_count - {1'b0, pop_word};
  assign room = (count_after_pop + {1'b0, capture_valid}) <= 2'd1;
  assign read_issue = read_active & slot & room;
  assign read_free = read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_base <= 1'b0;
      read_word <= 7'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_base <= descriptor_base[read_ptr];
      read_word <= 7'd0;
    end else if (read_issue) begin
      read_active <= (read_word != 7'd127);
      read_word <= read_word + 7'd1;
    end
  end

  // macro port
  always_comb begin
    ram_cs = write_now | read_issue;
    ram_we = write_now;
    ram_addr = write_now ? word_addr : {read_base, read_word};
    ram_wdata0 = {8'd0, word_data[95:72]};
    ram_wdata1 = {8'd0, word_data[71:48]};
    ram_wdata2 = {8'd0, word_data[47:24]};
    ram_wdata3 = {8'd0, word_data[23:0]};
  end

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      issue_first <= read_word == 7'd0;
      issue_last <= read_word == 7'd127;
      capture_valid <= issue_valid;
      capture_first <= issue_first;
      capture_last <= issue_last;
    end
  end

  // capture at the macro pins, every cycle
  always_ff @(posedge clk) begin
    capture_data <= {ram_rdata0[23:0], ram_rdata1[23:0], ram_rdata2[23:0], ram_rdata3[23:0]};
  end

  assign unused_rdata = ^{ram_rdata0[31:24], ram_rdata1[31:24], ram_rdata2[31:24], ram_rdata3[31:24]};

  // Take the next pair from the skid head, or from the capture register when the
  // skid buffer is empty. Without the bypass a read issued after a stall lands one
  // cycle late and leaves a bubble inside the segment.
  always_comb begin
    source_skid = skid_count != 2'd0;
    source_valid = source_skid | capture_valid;
    source_word = source_skid ? skid_data[0] : capture_data;
    source_first = source_skid ? skid_first[0] : capture_first;
    source_last = source_skid ? skid_last[0] : capture_last;
    source_half = source_skid & skid_half;
    next_pair = source_half ? source_word[47:0] : source_word[95:48];
    next_first = source_first & !source_half;
    next_last = source_last & source_half;
    present = source_valid & (!next_first | start_ready);
    consume = drain_en & present;
    pop_word = consume & source_skid & skid_half;
    start_take = consume & next_first;
  end

  // skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_half <= 1'b0;
      skid_first[0] <= 1'b0;
      skid_first[1] <= 1'b0;
      skid_last[0] <= 1'b0;
      skid_last[1] <= 1'b0;
    end else begin
      skid_count <= count_after_pop + {1'b0, capture_valid};
      if (consume) begin
        skid_half <= !source_half;
      end
      if (pop_word) begin
        skid_first[0] <= skid_first[1];
        skid_last[0] <= skid_last[1];
      end
      if (capture_valid) begin
        skid_first[count_after_pop[0]] <= capture_first;
        skid_last[count_after_pop[0]] <= capture_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_word) begin
      skid_data[0] <= skid_data[1];
    end
    if (capture_valid) begin
      skid_data[count_after_pop[0]] <= capture_data;
    end
  end

  // drain stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_first <= 1'b0;
      dr_last <= 1'b0;
      dr_index <= 8'd0;
    end else if (drain_en) begin
      dr_valid <= present;
      dr_first <= present & next_first;
      dr_last <= present & next_last;
      if (present) begin
        dr_index <= next_first ? 8'd0 : dr_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      dr_data <= next_pair;
    end
  end

  // per-segment fields
  always_ff @(posedge clk) begin
    if (start_take) begin
      dr_tag <= descriptor_tag[head_ptr];
      dr_phase0 <= start_phase;
      dr_inc0 <= start_increment;
      dr_loop_shift <= descriptor_set[head_ptr][3:0];
      dr_loop_mant <= descriptor_set[head_ptr][6:4];
      dr_loop_thr <= descriptor_set[head_ptr][21:7];
      dr_det_thr <= descriptor_set[head_ptr][56:41];
      dr_gate_open <= descriptor_set[head_ptr][57];
      dr_prev_valid <= start_prev_valid;
      dr_prev_phase <= start_prev_phase;
      dr_prev_mag <= start_prev_mag;
    end
  end

endmodule

// Beam input and segment framing
module dbf_input #(
  parameter int BEAM_BITS = 8,
  // in_ready from registered state alone, not from in_valid (the speed grade)
  parameter bit READY_FROM_STATE = 1'b0
) (
  input  logic        clk,
  // assertions also sample the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic [BEAM_BITS-1:0] in_beam,
  input  logic        in_swath,
  input  logic [7:0]  in_segment,

  input  logic        config_valid,
  input  logic [88:0] config_set,
  input  logic        sweep_done_next,
  input  logic        read_free,

  output logic        frame_valid,
  output logic        frame_first,
  output logic        frame_last,
  output logic [7:0]  frame_index,
  output logic [47:0] frame_data,
  output logic [BEAM_BITS+8:0] frame_tag,
  output logic [57:0] segment_set,
  output logic        discard_pulse
);

  logic        accept;
  logic        hold_valid;
  logic [47:0] hold_data;
  logic [BEAM_BITS+8:0] hold_tag;

  logic        segment_open;
  logic [BEAM_BITS+8:0] segment_tag;
  logic [7:0]  segment_count;
  logic        tag_change;
  logic        segment_start;
  logic [7:0]  pair_index;

  logic [7:0]  gate_first;
  logic [7:0]  gate_last;
  logic        gate_open;

  logic [9:0]  held_count;
  logic [9:0]  held_next;
  logic [9:0]  discard_amount;
  logic [9:0]  free_amount;

  assign accept = in_valid & in_ready;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= in_data;
      hold_tag <= {in_swath, in_beam, in_segment};
    end
  end

  // tag compare and pair index
  assign tag_change = segment_open & (hold_tag != segment_tag);
  assign segment_start = !segment_open | tag_change;
  assign pair_index = segment_start ? 8'd0 : segment_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_count <= 8'd0;
      segment_tag <= '0;
    end else if (hold_valid) begin
      segment_open <= (pair_index != 8'd255);
      segment_count <= pair_index + 8'd1;
      segment_tag <= hold_tag;
    end
  end

  // framed pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      frame_valid <= hold_valid;
      frame_first <= hold_valid & segment_start;
      frame_last <= hold_valid & (pair_index == 8'd255);
      discard_pulse <= hold_valid & tag_change;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      frame_index <= pair_index;
      frame_data <= hold_data;
      frame_tag <= hold_tag;
    end
  end

  // take the set at the first pair
  assign gate_first = hold_tag[BEAM_BITS+8] ? config_set[80:73] : config_set[64:57];
  assign gate_last = hold_tag[BEAM_BITS+8] ? config_set[88:81] : config_set[72:65];
  assign gate_open = (gate_first <= hold_tag[7:0]) & (hold_tag[7:0] <= gate_last);

  always_ff @(posedge clk) begin
    if (hold_valid & segment_start) begin
      segment_set <= {gate_open, config_set[56:0]};
    end
  end

  // pairs held, counting the input register
  assign discard_amount = (hold_valid & tag_change) ? {2'b00, segment_count} : 10'd0;
  assign free_amount = read_free ? 10'd2 : 10'd0;
  assign held_next = held_count + {9'd0, accept} - free_amount - discard_amount;

  // Ready
  // Release 1.0 registers in_ready from the count after this cycle's pair,
  // so in_valid runs through the count's adder into it. With
  // READY_FROM_STATE the same value is formed after the registers, from the
  // held count and a registered enable, so that in_ready depends on
  // registered state alone and is 1 in the same cycles.
  if (READY_FROM_STATE) begin : g_ready_from_state
    logic ready_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count <= 10'd0;
        ready_enable <= 1'b0;
      end else begin
        held_count <= held_next;
        ready_enable <= sweep_done_next & config_valid;
      end
    end

    assign in_ready = ready_enable & (held_count < 10'd512);
  end else begin : g_ready_registered
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_count <= 10'd0;
        in_ready <= 1'b0;
      end else begin
        held_count <= held_next;
        in_ready <= sweep_done_next & config_valid & (held_next < 10'd512);
      end
    end
  end

  // Count check
  // The segment buffer and the input register hold 512 pairs at most.
  held_in_bound: assert property (@(posedge clk) disable iff (!rst_n)
    held_count <= 10'd512)
    else $error("more than 512 pairs held");

endmodule

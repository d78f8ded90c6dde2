// Output queues and drain enable

module dbf_output #(
  parameter int BEAM_BITS = 8
) (
  input  logic        clk,
  // assertions also sample the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic        rc_valid,
  input  logic        rc_last,
  input  logic [47:0] rc_data,
  input  logic [BEAM_BITS+8:0] rc_tag,

  input  logic        det_push,
  input  logic [63:0] det_word,
  input  logic        det_busy,

  input  logic        cb_ready,
  input  logic        det_ready,

  output logic        cb_valid,
  output logic [47:0] cb_data,
  output logic [BEAM_BITS-1:0] cb_beam,
  output logic        cb_swath,
  output logic [7:0]  cb_segment,
  output logic        cb_last,
  output logic        det_valid,
  output logic [63:0] det_data,
  output logic        drain_en
);

  localparam int BEAM_DEPTH = 2;
  localparam int DETECTION_DEPTH = 4;

  // Corrected-beam queue

  logic        beam_push;
  logic        beam_pop;
  logic        beam_write;
  logic        beam_read;
  logic [1:0]  beam_count;
  logic [1:0]  beam_count_next;
  logic [BEAM_BITS+56:0] beam_slot [BEAM_DEPTH];
  logic        beam_last [BEAM_DEPTH];
  logic        beam_gclk;

  assign beam_push = drain_en && rc_valid;
  assign beam_pop = cb_valid && cb_ready;
  assign beam_count_next = beam_count + 2'(beam_push) - 2'(beam_pop);

  clock_gate u_beam_cg (
    .clk         (clk),
    .enable      (beam_push),
    .test_enable (scan_en),
    .gated_clk   (beam_gclk)
  );

  always_ff @(posedge beam_gclk) begin
    beam_slot[beam_write] <= {rc_tag, rc_data};
  end

  // The last flags are reset, so cb_last is never unknown after reset.
  always_ff @(posedge beam_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beam_last[0] <= 1'b0;
      beam_last[1] <= 1'b0;
    end else begin
      beam_last[beam_write] <= rc_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_write <= 1'b0;
      beam_read <= 1'b0;
      beam_count <= 2'd0;
      cb_valid <= 1'b0;
    end else begin
      if (beam_push) begin
        beam_write <= ~beam_write;
      end
      if (beam_pop) begin
        beam_read <= ~beam_read;
      end
      beam_count <= beam_count_next;
      cb_valid <= beam_count_next != 2'd0;
    end
  end

  // the ready input only moves the read pointer, which then selects the slot
  assign {cb_swath, cb_beam, cb_segment, cb_data} = beam_slot[beam_read];
  assign cb_last = beam_last[beam_read];

  // Detection queue

  logic        detection_pop;
  logic [1:0]  detection_write;
  logic [1:0]  detection_read;
  logic [2:0]  detection_count;
  logic [2:0]  detection_count_next;
  logic [63:0] detection_slot [DETECTION_DEPTH];
  logic        detection_gclk;

  assign detection_pop = det_valid && det_ready;
  assign detection_count_next = detection_count + 3'(det_push) - 3'(detection_pop);

  clock_gate u_detection_cg (
    .clk         (clk),
    .enable      (det_push),
    .test_enable (scan_en),
    .gated_clk   (detection_gclk)
  );

  always_ff @(posedge detection_gclk) begin
    detection_slot[detection_write] <= det_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_write <= 2'd0;
      detection_read <= 2'd0;
      detection_count <= 3'd0;
      det_valid <= 1'b0;
    end else begin
      if (det_push) begin
        detection_write <= detection_write + 2'd1;
      end
      if (detection_pop) begin
        detection_read <= detection_read + 2'd1;
      end
      detection_count <= detection_count_next;
      det_valid <= detection_count_next != 3'd0;
    end
  end

  assign det_data = detection_slot[detection_read];

  // Drain enable

  logic       segment_closing;
  logic [3:0] detections_owed;

  // A segment end that enters now, or one still in the detector, owns a queue slot.
  assign segment_closing = drain_en && rc_valid && rc_last;
  assign detections_owed = 4'(detection_count_next) + 4'(det_busy) + 4'(segment_closing);

  // Reset to 1 so the gated clocks of the drain units run while the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_en <= 1'b1;
    end else begin
      drain_en <= beam_count_next < 2'(BEAM_DEPTH) && detections_owed < 4'(DETECTION_DEPTH);
    end
  end

  // Queue checks

  beam_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(beam_push && !beam_pop && beam_count == 2'(BEAM_DEPTH)))
    else $error("corrected-beam queue overflow");
  detection_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(det_push && !detection_pop && detection_count == 3'(DETECTION_DEPTH)))
    else $error("detection queue overflow");

endmodule

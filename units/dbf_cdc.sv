// Configuration and status crossings
module dbf_cdc (
  input  logic        scan_en,

  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        commit,
  input  logic [88:0] committed_set,
  output logic        status_pending,
  output logic        status_busy,
  output logic        config_load,
  output logic [15:0] count_segments,
  output logic [15:0] count_discards,
  output logic [15:0] count_reseeds,
  output logic [15:0] count_detections,

  // beam domain
  input  logic        beam_clk,
  input  logic        beam_rst_n,
  input  logic        discard_pulse,
  input  logic        reseed_pulse,
  input  logic        det_push,
  input  logic        det_found,
  output logic        config_valid,
  output logic [88:0] config_set
);

  // configuration crossing, fabric side
  logic        config_request;
  logic        config_ack_sync;
  logic        config_need_sync;
  logic [2:0]  fabric_settle;
  logic        fabric_idle;
  logic        config_resend;
  logic [88:0] config_hold;
  logic        config_hold_clk;

  // configuration crossing, beam side
  logic        config_request_sync;
  logic        config_request_seen;
  logic        config_ack;
  logic        config_need;
  logic        config_capture;
  logic        config_capture_clk;

  // status crossing, beam side
  logic [15:0] beam_segments;
  logic [15:0] beam_discards;
  logic [15:0] beam_reseeds;
  logic [15:0] beam_detections;
  logic        status_request;
  logic        status_ack_sync;
  logic [2:0]  beam_settle;
  logic        status_load;
  logic [63:0] status_hold;
  logic        status_hold_clk;

  // status crossing, fabric side
  logic        status_request_sync;
  logic        status_request_seen;
  logic        status_ack;
  logic        status_capture;
  logic        status_capture_clk;

  // settle counts after each reset
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_settle <= 3'd0;
    end else if (fabric_settle != 3'd4) begin
      fabric_settle <= fabric_settle + 3'd1;
    end
  end

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      beam_settle <= 3'd0;
    end else if (beam_settle != 3'd4) begin
      beam_settle <= beam_settle + 3'd1;
    end
  end

  // send a new commit, or the held set again when the beam domain asks
  sync_2ff u_config_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  sync_2ff u_config_need_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (config_need),
    .q     (config_need_sync)
  );

  assign fabric_idle = !config_request & !config_ack_sync & (fabric_settle == 3'd4);
  assign config_load = fabric_idle & status_pending;
  assign config_resend = fabric_idle & !status_pending & config_need_sync;

  // the defaults after reset count as a pending commit
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      status_pending <= commit | (status_pending & !config_load);
      if (config_load | config_resend) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  assign status_busy = config_request;

  clock_gate u_config_hold_gate (
    .clk         (fabric_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  // The holding register has no reset, so a fabric reset never changes the data
  // under the beam domain's capture edge.
  always_ff @(posedge config_hold_clk) begin
    config_hold <= committed_set;
  end

  // configuration crossing, beam side
  sync_2ff u_config_request_sync (
    .clk   (beam_clk),
    .rst_n (beam_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_capture = config_request_sync & !config_request_seen;

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      config_request_seen <= 1'b0;
      config_ack <= 1'b0;
      config_need <= 1'b1;
      config_valid <= 1'b0;
    end else begin
      config_request_seen <= config_request_sync;
      config_ack <= config_request_sync;
      if (config_capture) begin
        config_need <= 1'b0;
        config_valid <= 1'b1;
      end
    end
  end

  clock_gate u_config_capture_gate (
    .clk         (beam_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_capture_clk)
  );

  always_ff @(posedge config_capture_clk) begin
    config_set <= config_hold;
  end

  // beam-domain counters
  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      beam_segments <= 16'd0;
      beam_discards <= 16'd0;
      beam_reseeds <= 16'd0;
      beam_detections <= 16'd0;
    end else begin
      beam_segments <= beam_segments + {15'd0, det_push};
      // the discard count stops at its maximum until a beam reset
      if (discard_pulse && beam_discards != 16'hFFFF) begin
        beam_discards <= beam_discards + 16'd1;
      end
      beam_reseeds <= beam_reseeds + {15'd0, reseed_pulse};
      beam_detections <= beam_detections + {15'd0, det_push & det_found};
    end
  end

  // status crossing, beam side
  sync_2ff u_status_ack_sync (
    .clk   (beam_clk),
    .rst_n (beam_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_load = !status_request & !status_ack_sync & (beam_settle == 3'd4);

  always_ff @(posedge beam_clk or negedge beam_rst_n) begin
    if (!beam_rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  clock_gate u_status_hold_gate (
    .clk         (beam_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  // no reset, as for the configuration holding register
  always_ff @(posedge status_hold_clk) begin
    status_hold <= {beam_detections, beam_reseeds, beam_discards, beam_segments};
  end

  // status crossing, fabric side
  sync_2ff u_status_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_capture = status_request_sync & !status_request_seen;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_request_seen <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      status_request_seen <= status_request_sync;
      status_ack <= status_request_sync;
    end
  end

  clock_gate u_status_capture_gate (
    .clk         (fabric_clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_capture_clk)
  );

  always_ff @(posedge status_capture_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      count_segments <= 16'd0;
      count_discards <= 16'd0;
      count_reseeds <= 16'd0;
      count_detections <= 16'd0;
    end else begin
      count_segments <= status_hold[15:0];
      count_discards <= status_hold[31:16];
      count_reseeds <= status_hold[47:32];
      count_detections <= status_hold[63:48];
    end
  end

endmodule

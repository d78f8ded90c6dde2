// Hooghly-DBF beamformer back end, 512 beams
module dbf512 #(
  parameter int CORDIC_STEPS = 12,
  // The speed grade's choices come from the grade's package
  parameter bit READY_FROM_STATE = dbf512_grade::READY_FROM_STATE
) (
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic [8:0]  in_beam,
  input  logic        in_swath,
  input  logic [7:0]  in_segment,

  output logic        cb_valid,
  input  logic        cb_ready,
  output logic [47:0] cb_data,
  output logic [8:0]  cb_beam,
  output logic        cb_swath,
  output logic [7:0]  cb_segment,
  output logic        cb_last,

  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        beam_clk,
  input  logic        fabric_clk,
  input  logic        beam_rst_n,
  input  logic        fabric_rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BEAM_BITS = 9;
  localparam int STATE_BANKS = 2;

  logic        beam_reset_n;
  logic        drain_en;

  // configuration and counters
  logic        config_valid;
  logic [88:0] config_set;
  logic        commit;
  logic [88:0] committed_set;
  logic        status_pending;
  logic        status_busy;
  logic        config_load;
  logic [15:0] count_segments;
  logic [15:0] count_discards;
  logic [15:0] count_reseeds;
  logic [15:0] count_detections;
  logic        discard_pulse;
  logic        reseed_pulse;

  // register access
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [3:0]  write_strobe;
  logic [31:0] write_data;

  // framed pairs
  logic        frame_valid;
  logic        frame_first;
  logic        frame_last;
  logic [7:0]  frame_index;
  logic [47:0] frame_data;
  logic [17:0] frame_tag;
  logic [57:0] segment_set;
  logic        read_free;

  // estimate
  logic        estimate_valid;
  logic [19:0] estimate;
  logic        estimate_pred;

  // segment start values
  logic        head_valid;
  logic [9:0]  head_index;
  logic [19:0] head_estimate;
  logic        head_pred;
  logic [18:0] head_reseed_threshold;
  logic        start_ready;
  logic [19:0] start_phase;
  logic [18:0] start_increment;
  logic        start_prev_valid;
  logic [15:0] start_prev_phase;
  logic [14:0] start_prev_mag;
  logic        start_take;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        sweep_done_next;

  // memory ports
  logic        segbuf_cs;
  logic        segbuf_we;
  logic [7:0]  segbuf_addr;
  logic [31:0] segbuf_wdata0;
  logic [31:0] segbuf_wdata1;
  logic [31:0] segbuf_wdata2;
  logic [31:0] segbuf_wdata3;
  logic [31:0] segbuf_rdata0;
  logic [31:0] segbuf_rdata1;
  logic [31:0] segbuf_rdata2;
  logic [31:0] segbuf_rdata3;
  logic [1:0]  trk_cs;
  logic [1:0]  trk_we;
  logic [17:0] trk_addr;
  logic [31:0] trk_wdata;
  logic [63:0] trk_rdata;
  logic [1:0]  dst_cs;
  logic [1:0]  dst_we;
  logic [17:0] dst_addr;
  logic [31:0] dst_wdata;
  logic [63:0] dst_rdata;
  logic [1:0]  send_cs;
  logic        send_we;
  logic [8:0]  send_addr;
  logic [31:0] send_wdata;
  logic [63:0] send_rdata;

  // drain stream
  logic        dr_valid;
  logic        dr_first;
  logic        dr_last;
  logic [7:0]  dr_index;
  logic [47:0] dr_data;
  logic [17:0] dr_tag;
  logic [19:0] dr_phase0;
  logic [18:0] dr_inc0;
  logic [3:0]  dr_loop_shift;
  logic [2:0]  dr_loop_mant;
  logic [14:0] dr_loop_thr;
  logic [15:0] dr_det_thr;
  logic        dr_gate_open;
  logic        dr_prev_valid;
  logic [15:0] dr_prev_phase;
  logic [14:0] dr_prev_mag;

  // tracking loop
  logic        rs_valid;
  logic        rs_first;
  logic        rs_last;
  logic        rs_seg_id;
  logic [13:0] rs_ai;
  logic [13:0] rs_aq;
  logic [3:0]  rs_loop_shift;
  logic [2:0]  rs_loop_mant;
  logic [14:0] rs_loop_thr;
  logic        corr_valid;
  logic        corr_last;
  logic        corr_seg_id;
  logic [22:0] corr;

  // corrected pairs
  logic        rc_valid;
  logic        rc_first;
  logic        rc_last;
  logic [7:0]  rc_index;
  logic [12:0] rc_ai;
  logic [12:0] rc_aq;
  logic [12:0] rc_bi;
  logic [12:0] rc_bq;
  logic [47:0] rc_data;
  logic [17:0] rc_tag;
  logic [15:0] rc_det_thr;
  logic        rc_gate_open;
  logic        rc_prev_valid;
  logic [15:0] rc_prev_phase;
  logic [14:0] rc_prev_mag;

  // write-backs and detections
  logic        trk_wr_valid;
  logic [9:0]  trk_wr_index;
  logic [31:0] trk_wr_data;
  logic        dst_wr_valid;
  logic [9:0]  dst_wr_index;
  logic [31:0] dst_wr_data;
  logic        det_push;
  logic [63:0] det_word;
  logic        det_busy;

  logic        unused_scan;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;
  assign unused_scan = ^scan_in;

  reset_sync u_beam_reset (
    .clk       (beam_clk),
    .rst_in_n  (beam_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (beam_reset_n)
  );

  // segment buffer macros
  sram_256x32 u_segbuf_ram0 (
    .clk   (beam_clk),
    .cs    (segbuf_cs),
    .we    (segbuf_we),
    .addr  (segbuf_addr),
    .wdata (segbuf_wdata0),
    .rdata (segbuf_rdata0)
  );

  sram_256x32 u_segbuf_ram1 (
    .clk   (beam_clk),
    .cs    (segbuf_cs),
    .we    (segbuf_we),
    .addr  (segbuf_addr),
    .wdata (segbuf_wdata1),
    .rdata (segbuf_rdata1)
  );

  sram_256x32 u_segbuf_ram2 (
    .clk   (beam_clk),
    .cs    (segbuf_cs),
    .we    (segbuf_we),
    .addr  (segbuf_addr),
    .wdata (segbuf_wdata2),
    .rdata (segbuf_rdata2)
  );

  sram_256x32 u_segbuf_ram3 (
    .clk   (beam_clk),
    .cs    (segbuf_cs),
    .we    (segbuf_we),
    .addr  (segbuf_addr),
    .wdata (segbuf_wdata3),
    .rdata (segbuf_rdata3)
  );

  // beam state macros, one bank for each swath
  sram_512x32 u_trk_ram0 (
    .clk   (beam_clk),
    .cs    (trk_cs[0]),
    .we    (trk_we[0]),
    .addr  (trk_addr[8:0]),
    .wdata (trk_wdata),
    .rdata (trk_rdata[31:0])
  );

  sram_512x32 u_trk_ram1 (
    .clk   (beam_clk),
    .cs    (trk_cs[1]),
    .we    (trk_we[1]),
    .addr  (trk_addr[17:9]),
    .wdata (trk_wdata),
    .rdata (trk_rdata[63:32])
  );

  sram_512x32 u_dst_ram0 (
    .clk   (beam_clk),
    .cs    (dst_cs[0]),
    .we    (dst_we[0]),
    .addr  (dst_addr[8:0]),
    .wdata (dst_wdata),
    .rdata (dst_rdata[31:0])
  );

  sram_512x32 u_dst_ram1 (
    .clk   (beam_clk),
    .cs    (dst_cs[1]),
    .we    (dst_we[1]),
    .addr  (dst_addr[17:9]),
    .wdata (dst_wdata),
    .rdata (dst_rdata[63:32])
  );

  sram_512x32 u_send_ram0 (
    .clk   (beam_clk),
    .cs    (send_cs[0]),
    .we    (send_we),
    .addr  (send_addr),
    .wdata (send_wdata),
    .rdata (send_rdata[31:0])
  );

  sram_512x32 u_send_ram1 (
    .clk   (beam_clk),
    .cs    (send_cs[1]),
    .we    (send_we),
    .addr  (send_addr),
    .wdata (send_wdata),
    .rdata (send_rdata[63:32])
  );

  // input side
  dbf_input #(
    .BEAM_BITS        (BEAM_BITS),
    .READY_FROM_STATE (READY_FROM_STATE)
  ) u_input (
    .clk             (beam_clk),
    .rst_n           (beam_reset_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_beam         (in_beam),
    .in_swath        (in_swath),
    .in_segment      (in_segment),
    .config_valid    (config_valid),
    .config_set      (config_set),
    .sweep_done_next (sweep_done_next),
    .read_free       (read_free),
    .frame_valid     (frame_valid),
    .frame_first     (frame_first),
    .frame_last      (frame_last),
    .frame_index     (frame_index),
    .frame_data      (frame_data),
    .frame_tag       (frame_tag),
    .segment_set     (segment_set),
    .discard_pulse   (discard_pulse)
  );

  dbf_segbuf #(
    .BEAM_BITS (BEAM_BITS)
  ) u_segbuf (
    .clk                   (beam_clk),
    .rst_n                 (beam_reset_n),
    .drain_en              (drain_en),
    .frame_valid           (frame_valid),
    .frame_last            (frame_last),
    .frame_index           (frame_index),
    .frame_data            (frame_data),
    .frame_tag             (frame_tag),
    .segment_set           (segment_set),
    .estimate_valid        (estimate_valid),
    .estimate              (estimate),
    .estimate_pred         (estimate_pred),
    .head_valid            (head_valid),
    .head_index            (head_index),
    .head_estimate         (head_estimate),
    .head_pred             (head_pred),
    .head_reseed_threshold (head_reseed_threshold),
    .start_ready           (start_ready),
    .start_phase           (start_phase),
    .start_increment       (start_increment),
    .start_prev_valid      (start_prev_valid),
    .start_prev_phase      (start_prev_phase),
    .start_prev_mag        (start_prev_mag),
    .start_take            (start_take),
    .read_free             (read_free),
    .ram_cs                (segbuf_cs),
    .ram_we                (segbuf_we),
    .ram_addr              (segbuf_addr),
    .ram_wdata0            (segbuf_wdata0),
    .ram_wdata1            (segbuf_wdata1),
    .ram_wdata2            (segbuf_wdata2),
    .ram_wdata3            (segbuf_wdata3),
    .ram_rdata0            (segbuf_rdata0),
    .ram_rdata1            (segbuf_rdata1),
    .ram_rdata2            (segbuf_rdata2),
    .ram_rdata3            (segbuf_rdata3),
    .dr_valid              (dr_valid),
    .dr_first              (dr_first),
    .dr_last               (dr_last),
    .dr_index              (dr_index),
    .dr_data               (dr_data),
    .dr_tag                (dr_tag),
    .dr_phase0             (dr_phase0),
    .dr_inc0               (dr_inc0),
    .dr_loop_shift         (dr_loop_shift),
    .dr_loop_mant          (dr_loop_mant),
    .dr_loop_thr           (dr_loop_thr),
    .dr_det_thr            (dr_det_thr),
    .dr_gate_open          (dr_gate_open),
    .dr_prev_valid         (dr_prev_valid),
    .dr_prev_phase         (dr_prev_phase),
    .dr_prev_mag           (dr_prev_mag)
  );

  dbf_doppler #(
    .CORDIC_STEPS (CORDIC_STEPS),
    .BEAM_BITS    (BEAM_BITS),
    .STATE_BANKS  (STATE_BANKS)
  ) u_doppler (
    .clk            (beam_clk),
    .rst_n          (beam_reset_n),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_first    (frame_first),
    .frame_last     (frame_last),
    .frame_sample   (frame_data[47:24]),
    .frame_tag      (frame_tag),
    .clear_active   (clear_active),
    .clear_index    (clear_index),
    .send_cs        (send_cs),
    .send_we        (send_we),
    .send_addr      (send_addr),
    .send_wdata     (send_wdata),
    .send_rdata     (send_rdata),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .estimate_pred  (estimate_pred)
  );

  dbf_state #(
    .BEAM_BITS   (BEAM_BITS),
    .STATE_BANKS (STATE_BANKS)
  ) u_state (
    .clk                   (beam_clk),
    .rst_n                 (beam_reset_n),
    .head_valid            (head_valid),
    .head_index            (head_index),
    .head_estimate         (head_estimate),
    .head_pred             (head_pred),
    .head_reseed_threshold (head_reseed_threshold),
    .start_take            (start_take),
    .start_ready           (start_ready),
    .start_phase           (start_phase),
    .start_increment       (start_increment),
    .start_prev_valid      (start_prev_valid),
    .start_prev_phase      (start_prev_phase),
    .start_prev_mag        (start_prev_mag),
    .reseed_pulse          (reseed_pulse),
    .trk_wr_valid          (trk_wr_valid),
    .trk_wr_index          (trk_wr_index),
    .trk_wr_data           (trk_wr_data),
    .dst_wr_valid          (dst_wr_valid),
    .dst_wr_index          (dst_wr_index),
    .dst_wr_data           (dst_wr_data),
    .clear_active          (clear_active),
    .clear_index           (clear_index),
    .sweep_done_next       (sweep_done_next),
    .trk_cs                (trk_cs),
    .trk_we                (trk_we),
    .trk_addr              (trk_addr),
    .trk_wdata             (trk_wdata),
    .trk_rdata             (trk_rdata),
    .dst_cs                (dst_cs),
    .dst_we                (dst_we),
    .dst_addr              (dst_addr),
    .dst_wdata             (dst_wdata),
    .dst_rdata             (dst_rdata)
  );

  // drain side
  dbf_rotator #(
    .CORDIC_STEPS (CORDIC_STEPS),
    .BEAM_BITS    (BEAM_BITS)
  ) u_rotator (
    .clk           (beam_clk),
    .rst_n         (beam_reset_n),
    .scan_en       (scan_en),
    .drain_en      (drain_en),
    .dr_valid      (dr_valid),
    .dr_first      (dr_first),
    .dr_last       (dr_last),
    .dr_index      (dr_index),
    .dr_data       (dr_data),
    .dr_tag        (dr_tag),
    .dr_phase0     (dr_phase0),
    .dr_inc0       (dr_inc0),
    .dr_loop_shift (dr_loop_shift),
    .dr_loop_mant  (dr_loop_mant),
    .dr_loop_thr   (dr_loop_thr),
    .dr_det_thr    (dr_det_thr),
    .dr_gate_open  (dr_gate_open),
    .dr_prev_valid (dr_prev_valid),
    .dr_prev_phase (dr_prev_phase),
    .dr_prev_mag   (dr_prev_mag),
    .rs_valid      (rs_valid),
    .rs_first      (rs_first),
    .rs_last       (rs_last),
    .rs_seg_id     (rs_seg_id),
    .rs_ai         (rs_ai),
    .rs_aq         (rs_aq),
    .rs_loop_shift (rs_loop_shift),
    .rs_loop_mant  (rs_loop_mant),
    .rs_loop_thr   (rs_loop_thr),
    .corr_valid    (corr_valid),
    .corr_last     (corr_last),
    .corr_seg_id   (corr_seg_id),
    .corr          (corr),
    .rc_valid      (rc_valid),
    .rc_first      (rc_first),
    .rc_last       (rc_last),
    .rc_index      (rc_index),
    .rc_ai         (rc_ai),
    .rc_aq         (rc_aq),
    .rc_bi         (rc_bi),
    .rc_bq         (rc_bq),
    .rc_data       (rc_data),
    .rc_tag        (rc_tag),
    .rc_det_thr    (rc_det_thr),
    .rc_gate_open  (rc_gate_open),
    .rc_prev_valid (rc_prev_valid),
    .rc_prev_phase (rc_prev_phase),
    .rc_prev_mag   (rc_prev_mag),
    .trk_wr_valid  (trk_wr_valid),
    .trk_wr_index  (trk_wr_index),
    .trk_wr_data   (trk_wr_data)
  );

  dbf_residual #(
    .CORDIC_STEPS (CORDIC_STEPS)
  ) u_residual (
    .clk           (beam_clk),
    .rst_n         (beam_reset_n),
    .scan_en       (scan_en),
    .drain_en      (drain_en),
    .rs_valid      (rs_valid),
    .rs_first      (rs_first),
    .rs_last       (rs_last),
    .rs_seg_id     (rs_seg_id),
    .rs_ai         (rs_ai),
    .rs_aq         (rs_aq),
    .rs_loop_shift (rs_loop_shift),
    .rs_loop_mant  (rs_loop_mant),
    .rs_loop_thr   (rs_loop_thr),
    .corr_valid    (corr_valid),
    .corr_last     (corr_last),
    .corr_seg_id   (corr_seg_id),
    .corr          (corr)
  );

  dbf_detector #(
    .CORDIC_STEPS (CORDIC_STEPS),
    .BEAM_BITS    (BEAM_BITS)
  ) u_detector (
    .clk           (beam_clk),
    .rst_n         (beam_reset_n),
    .scan_en       (scan_en),
    .drain_en      (drain_en),
    .rc_valid      (rc_valid),
    .rc_first      (rc_first),
    .rc_last       (rc_last),
    .rc_index      (rc_index),
    .rc_ai         (rc_ai),
    .rc_aq         (rc_aq),
    .rc_bi         (rc_bi),
    .rc_bq         (rc_bq),
    .rc_tag        (rc_tag),
    .rc_det_thr    (rc_det_thr),
    .rc_gate_open  (rc_gate_open),
    .rc_prev_valid (rc_prev_valid),
    .rc_prev_phase (rc_prev_phase),
    .rc_prev_mag   (rc_prev_mag),
    .dst_wr_valid  (dst_wr_valid),
    .dst_wr_index  (dst_wr_index),
    .dst_wr_data   (dst_wr_data),
    .det_push      (det_push),
    .det_word      (det_word),
    .det_busy      (det_busy)
  );

  dbf_output #(
    .BEAM_BITS (BEAM_BITS)
  ) u_output (
    .clk        (beam_clk),
    .rst_n      (beam_reset_n),
    .scan_en    (scan_en),
    .rc_valid   (rc_valid),
    .rc_last    (rc_last),
    .rc_data    (rc_data),
    .rc_tag     (rc_tag),
    .det_push   (det_push),
    .det_word   (det_word),
    .det_busy   (det_busy),
    .cb_ready   (cb_ready),
    .det_ready  (det_ready),
    .cb_valid   (cb_valid),
    .cb_data    (cb_data),
    .cb_beam    (cb_beam),
    .cb_swath   (cb_swath),
    .cb_segment (cb_segment),
    .cb_last    (cb_last),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .drain_en   (drain_en)
  );

  // control side
  dbf_ahb u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_strobe  (write_strobe),
    .write_data    (write_data)
  );

  dbf_regs #(
    .BLOCK_ID   (32'hD5120001),
    .FLAG_EXACT (1'b1)
  ) u_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_strobe     (write_strobe),
    .write_data       (write_data),
    .read_address     (read_address),
    .read_data        (read_data),
    .status_pending   (status_pending),
    .status_busy      (status_busy),
    .config_load      (config_load),
    .count_segments   (count_segments),
    .count_discards   (count_discards),
    .count_reseeds    (count_reseeds),
    .count_detections (count_detections),
    .commit           (commit),
    .committed_set    (committed_set)
  );

  dbf_cdc u_cdc (
    .scan_en          (scan_en),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .commit           (commit),
    .committed_set    (committed_set),
    .status_pending   (status_pending),
    .status_busy      (status_busy),
    .config_load      (config_load),
    .count_segments   (count_segments),
    .count_discards   (count_discards),
    .count_reseeds    (count_reseeds),
    .count_detections (count_detections),
    .beam_clk         (beam_clk),
    .beam_rst_n       (beam_reset_n),
    .discard_pulse    (discard_pulse),
    .reseed_pulse     (reseed_pulse),
    .det_push         (det_push),
    .det_found        (det_word[63]),
    .config_valid     (config_valid),
    .config_set       (config_set)
  );

endmodule

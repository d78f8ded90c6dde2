// Control outputs after reset, in four states
`timescale 1ns / 1ps

module xprop_tb;

  localparam real BEAM_PERIOD = 12.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int READY_DEADLINE = 700;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SHOWN = 4;

  logic        beam_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        beam_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [47:0] in_data = 48'd0;
  logic        cb_ready = 1'b1;
  logic        det_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        in_ready;
  logic        cb_valid;
  logic [47:0] cb_data;
  logic [8:0]  cb_beam;
  logic        cb_swath;
  logic [7:0]  cb_segment;
  logic        cb_last;
  logic        det_valid;
  logic [63:0] det_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // Drive every input to a known level from time 0
  dbf512 dut (
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_beam       (9'd3),
    .in_swath      (1'b0),
    .in_segment    (8'd0),
    .cb_valid      (cb_valid),
    .cb_ready      (cb_ready),
    .cb_data       (cb_data),
    .cb_beam       (cb_beam),
    .cb_swath      (cb_swath),
    .cb_segment    (cb_segment),
    .cb_last       (cb_last),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .beam_clk      (beam_clk),
    .fabric_clk    (fabric_clk),
    .beam_rst_n    (beam_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Quiet the SRAM models, which print every access
`ifdef NETLIST
  defparam dut.\u_segbuf_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram2.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram3.u_macro .VERBOSE = 0;
  defparam dut.\u_trk_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_trk_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_dst_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_dst_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_send_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_send_ram1.u_macro .VERBOSE = 0;
`else
  defparam dut.u_segbuf_ram0.u_macro.VERBOSE = 0;
  defparam dut.u_segbuf_ram1.u_macro.VERBOSE = 0;
  defparam dut.u_segbuf_ram2.u_macro.VERBOSE = 0;
  defparam dut.u_segbuf_ram3.u_macro.VERBOSE = 0;
  defparam dut.u_trk_ram0.u_macro.VERBOSE = 0;
  defparam dut.u_trk_ram1.u_macro.VERBOSE = 0;
  defparam dut.u_dst_ram0.u_macro.VERBOSE = 0;
  defparam dut.u_dst_ram1.u_macro.VERBOSE = 0;
  defparam dut.u_send_ram0.u_macro.VERBOSE = 0;
  defparam dut.u_send_ram1.u_macro.VERBOSE = 0;
`endif

  always #(BEAM_PERIOD / 2) beam_clk = ~beam_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Sample the control outputs once both resets have acted
  // Each output is read on the falling edge of its own clock, half a period
  // after the rising edge that last moved it.
  bit sampling = 1'b0;
  int beam_samples;
  int fabric_samples;
  int unknown_in_ready;
  int unknown_cb_valid;
  int unknown_cb_last;
  int unknown_det_valid;
  int unknown_hreadyout;
  int unknown_hresp;
  int unknown_status;

  function automatic void note_unknown(string name, logic value, ref int count);
    if ($isunknown(value)) begin
      if (count < SHOWN) $display("xprop: %s is %b at %0.1f ns", name, value, $realtime);
      count++;
    end
  endfunction

  always @(negedge beam_clk) begin
    if (sampling) begin
      beam_samples++;
      note_unknown("in_ready", in_ready, unknown_in_ready);
      note_unknown("cb_valid", cb_valid, unknown_cb_valid);
      note_unknown("cb_last", cb_last, unknown_cb_last);
      note_unknown("det_valid", det_valid, unknown_det_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (sampling) begin
      fabric_samples++;
      note_unknown("ahb_hreadyout", ahb_hreadyout, unknown_hreadyout);
      note_unknown("ahb_hresp", ahb_hresp, unknown_hresp);
    end
  end

  initial begin
    int waited;
    int offered;
    int accepted;
    int unknown_total;

    // Hold both resets for a few cycles of each clock
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    repeat (RESET_CYCLES) @(posedge beam_clk);
    sampling = 1'b1;
    $display("xprop: both resets held, sampling from %0.1f ns", $realtime);

    // Release the fabric reset on its clock, then the beam reset
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(negedge beam_clk);
    beam_rst_n = 1'b1;
    $display("xprop: resets released at %0.1f ns", $realtime);

    // Read the identifier and the status once the bus is out of reset
    // The status bits, the commit replaced flag among them, are state that
    // the fabric reset must set.
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    @(posedge fabric_clk);
    ahb_haddr <= 12'h008;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(negedge fabric_clk);
    $display("xprop: STATUS reads %b after the fabric reset", ahb_hrdata[2:0]);
    note_unknown("STATUS bits 2:0", ^ahb_hrdata[2:0], unknown_status);

    // Wait out the clear sweep and the configuration transfer
    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_DEADLINE) begin
      @(posedge beam_clk);
      waited++;
    end
    if (in_ready !== 1'b1) $display("xprop: in_ready did not rise within %0d cycles", READY_DEADLINE);
    else $display("xprop: in_ready rose %0d cycles after the release", waited);

    // Offer a pair every cycle, one segment and the start of the next
    offered = 0;
    accepted = 0;
    repeat (TRAFFIC_CYCLES) begin
      @(posedge beam_clk);
      if (in_valid && in_ready === 1'b1) accepted++;
      in_valid <= 1'b1;
      in_data <= {$urandom, $urandom};
      offered++;
    end
    @(posedge beam_clk);
    in_valid <= 1'b0;
    $display("xprop: %0d pairs accepted of %0d cycles offered", accepted, offered);

    // Let the first segment drain through the outputs
    repeat (200) @(posedge beam_clk);
    sampling = 1'b0;

    unknown_total = unknown_in_ready + unknown_cb_valid + unknown_cb_last + unknown_det_valid
                    + unknown_hreadyout + unknown_hresp + unknown_status;
    $display("xprop: %0d beam and %0d fabric cycles sampled", beam_samples, fabric_samples);
    $display("xprop: X or Z cycles: in_ready %0d, cb_valid %0d, cb_last %0d, det_valid %0d, ahb_hreadyout %0d, ahb_hresp %0d, STATUS %0d",
             unknown_in_ready, unknown_cb_valid, unknown_cb_last, unknown_det_valid, unknown_hreadyout, unknown_hresp, unknown_status);
    if (unknown_total > 0 || accepted == 0) begin
      $error("xprop: FAIL, %0d sampled cycles with an unknown control output, %0d pairs accepted", unknown_total, accepted);
    end else begin
      $display("xprop: PASS, no control output unknown in %0d beam and %0d fabric cycles, %0d pairs accepted",
               beam_samples, fabric_samples, accepted);
    end
    $finish;
  end

endmodule

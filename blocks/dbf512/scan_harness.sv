// Scan harness of dbf512
`timescale 1ns / 1ps

module scan_harness #(
  parameter int CHAINS = 8
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] chain_in,
  output logic [CHAINS-1:0] chain_out
);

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

  // Hold the block in shift with both resets inactive
  // Both clocks run in phase from the one shift clock.
  dbf512 dut (
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (48'd0),
    .in_beam       (9'd0),
    .in_swath      (1'b0),
    .in_segment    (8'd0),
    .cb_valid      (cb_valid),
    .cb_ready      (1'b0),
    .cb_data       (cb_data),
    .cb_beam       (cb_beam),
    .cb_swath      (cb_swath),
    .cb_segment    (cb_segment),
    .cb_last       (cb_last),
    .det_valid     (det_valid),
    .det_ready     (1'b0),
    .det_data      (det_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .beam_clk      (clock),
    .fabric_clk    (clock),
    .beam_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (chain_in),
    .scan_out      (chain_out)
  );

  // Quiet the SRAM models
  // The models print every access, and the macro pins toggle with the
  // shifted data.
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

endmodule

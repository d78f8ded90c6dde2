// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int EXTRA_BITS = 256;

  logic        beam_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        cb_valid;
  logic [47:0] cb_data;
  logic [7:0]  cb_beam;
  logic        cb_swath;
  logic [7:0]  cb_segment;
  logic        cb_last;
  logic        det_valid;
  logic [63:0] det_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Hold the block in shift with both resets inactive
  dbf dut (
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (48'd0),
    .in_beam       (8'd0),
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
    .beam_clk      (beam_clk),
    .fabric_clk    (fabric_clk),
    .beam_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Quiet the SRAM models
  // The models print every access, and the macro pins toggle with the
  // shifted data.
  defparam dut.\u_segbuf_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram2.u_macro .VERBOSE = 0;
  defparam dut.\u_segbuf_ram3.u_macro .VERBOSE = 0;
  defparam dut.\u_trk_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_dst_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_send_ram.u_macro .VERBOSE = 0;

  // Run both clocks in phase at the shift rate
  always #(PERIOD / 2) beam_clk = ~beam_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  int lengths [CHAINS];
  logic [7:0] stream [];

  // Read the chain lengths from the chain list
  function automatic void read_chains(string path);
    int file;
    int index;
    int length;
    string line;
    string clock_name;
    bit found [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open the chain list %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d clock %s length %d", index, clock_name, length) == 3) begin
        if (index < 0 || index >= CHAINS || length < 1) $fatal(1, "scan: bad chain line: %s", line);
        lengths[index] = length;
        found[index] = 1'b1;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) $fatal(1, "scan: chain %0d is missing from %s", chain, path);
    end
  endfunction

  initial begin
    string path;
    int longest;
    int total;
    int checked [CHAINS];
    int errors [CHAINS];
    int failures;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE given");
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops", chain, lengths[chain]);
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // Draw one pattern bit a chain a cycle
    total = longest + EXTRA_BITS;
    stream = new[total];
    state = 32'h1d872b41;
    for (int cycle = 0; cycle < total; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      stream[cycle] = state[7:0] ^ state[23:16];
    end

    // Shift, comparing each output with the bit that entered its chain a length ago
    // Inputs change on the falling edge and outputs are read there too, half a
    // period after the rising edge that moved them.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge beam_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - lengths[chain];
        if (entered >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[entered][chain]) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d, bit %0d left as %b, expected %b", chain, entered,
                       scan_out[chain], stream[entered][chain]);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = stream[cycle];
      if (cycle % 200 == 0) $display("scan: cycle %0d of %0d", cycle, total);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < EXTRA_BITS) failures++;
    end
    if (failures > 0) begin
      $error("scan: FAIL, %0d of %0d chains shift wrongly", failures, CHAINS);
    end else begin
      $display("scan: PASS, all %0d chains shift %0d bits each", CHAINS, EXTRA_BITS);
    end
    $finish;
  end

endmodule

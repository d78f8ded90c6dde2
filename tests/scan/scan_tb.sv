// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 50.0;
  localparam int EXTRA_BITS = 256;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   chain_in = '0;
  logic [CHAINS-1:0]   chain_out;

  // Hold the block in shift through its harness
  // The harness drives every clock of the block from this clock, keeps the
  // resets inactive and joins bit i of chain_in and chain_out to chain i.
  scan_harness #(.CHAINS(CHAINS)) harness (
    .clock    (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // Run the clock at the shift rate
  always #(PERIOD / 2) clock = ~clock;

  int lengths [CHAINS];
  logic [CHAINS-1:0] stream [];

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
      stream[cycle] = CHAINS'(state ^ (state >> 16));
    end

    // Shift, comparing each output with the bit that entered its chain a length ago
    // Inputs change on the falling edge and outputs are read there too, half a
    // period after the rising edge that moved them.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - lengths[chain];
        if (entered >= 0) begin
          checked[chain]++;
          if (chain_out[chain] !== stream[entered][chain]) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d, bit %0d left as %b, expected %b", chain, entered,
                       chain_out[chain], stream[entered][chain]);
            end
            errors[chain]++;
          end
        end
      end
      chain_in = stream[cycle];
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

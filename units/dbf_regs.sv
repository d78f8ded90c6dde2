// Register file
module dbf_regs #(
  parameter logic [31:0] BLOCK_ID = 32'h0DBF0201,
  parameter bit FLAG_EXACT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [3:0]  write_strobe,
  input  logic [31:0] write_data,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        status_pending,
  input  logic        status_busy,
  input  logic        config_load,
  input  logic [15:0] count_segments,
  input  logic [15:0] count_discards,
  input  logic [15:0] count_reseeds,
  input  logic [15:0] count_detections,

  output logic        commit,
  output logic [88:0] committed_set
);

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_COMMIT     = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0] ADDRESS_GAIN       = 10'h004;
  localparam logic [9:0] ADDRESS_LOOP       = 10'h005;
  localparam logic [9:0] ADDRESS_RESEED     = 10'h006;
  localparam logic [9:0] ADDRESS_DETECT     = 10'h007;
  localparam logic [9:0] ADDRESS_GATE0      = 10'h008;
  localparam logic [9:0] ADDRESS_GATE1      = 10'h009;
  localparam logic [9:0] ADDRESS_SEGMENTS   = 10'h00C;
  localparam logic [9:0] ADDRESS_DISCARDS   = 10'h00D;
  localparam logic [9:0] ADDRESS_RESEEDS    = 10'h00E;
  localparam logic [9:0] ADDRESS_DETECTIONS = 10'h00F;

  // defaults, packed as the configuration set
  localparam logic [88:0] DEFAULT_SET = {8'd255, 8'd0, 8'd255, 8'd0, 16'd128, 19'd4096, 15'd64, 3'd1, 4'd6};

  logic [3:0]  loop_shift;
  logic [2:0]  loop_mant;
  logic [14:0] loop_threshold;
  logic [18:0] reseed_threshold;
  logic [15:0] detect_threshold;
  logic [15:0] gate0;
  logic [15:0] gate1;

  logic [31:0] gain_next;
  logic [31:0] loop_next;
  logic [31:0] reseed_next;
  logic [31:0] detect_next;
  logic [31:0] gate0_next;
  logic [31:0] gate1_next;

  logic        commit_clk;

  // commit replaced flag
  logic        commit_replaced;
  logic        replaced_set;
  logic        replaced_clear;
  logic        replaced_next;

  // merge the written lanes into a register word
  function automatic logic [31:0] merge(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int lane = 0; lane < 4; lane++) begin
      merge[lane * 8 +: 8] = strobe[lane] ? data[lane * 8 +: 8] : current[lane * 8 +: 8];
    end
  endfunction

  function automatic logic [31:0] update(
    input logic [9:0]  address,
    input logic [31:0] current,
    input logic [31:0] mask
  );
    if (write_enable & (write_address == address)) begin
      update = merge(current, write_data, write_strobe) & mask;
    end else begin
      update = current;
    end
  endfunction

  // next values, also returned by a read in the following transfer
  always_comb begin
    gain_next = update(ADDRESS_GAIN, {21'd0, loop_mant, 4'd0, loop_shift}, 32'h0000070F);
    loop_next = update(ADDRESS_LOOP, {17'd0, loop_threshold}, 32'h00007FFF);
    reseed_next = update(ADDRESS_RESEED, {13'd0, reseed_threshold}, 32'h0007FFFF);
    detect_next = update(ADDRESS_DETECT, {16'd0, detect_threshold}, 32'h0000FFFF);
    gate0_next = update(ADDRESS_GATE0, {16'd0, gate0}, 32'h0000FFFF);
    gate1_next = update(ADDRESS_GATE1, {16'd0, gate1}, 32'h0000FFFF);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_shift <= 4'd6;
      loop_mant <= 3'd1;
      loop_threshold <= 15'd64;
      reseed_threshold <= 19'd4096;
      detect_threshold <= 16'd128;
      gate0 <= 16'hFF00;
      gate1 <= 16'hFF00;
    end else begin
      loop_shift <= gain_next[3:0];
      loop_mant <= gain_next[10:8];
      loop_threshold <= loop_next[14:0];
      reseed_threshold <= reseed_next[18:0];
      detect_threshold <= detect_next[15:0];
      gate0 <= gate0_next[15:0];
      gate1 <= gate1_next[15:0];
    end
  end

  // read mux
  always_comb begin
    case (read_address)
      ADDRESS_ID:         read_data = BLOCK_ID;
      ADDRESS_STATUS:     read_data = {29'd0, replaced_next, status_busy, status_pending | commit};
      ADDRESS_GAIN:       read_data = gain_next;
      ADDRESS_LOOP:       read_data = loop_next;
      ADDRESS_RESEED:     read_data = reseed_next;
      ADDRESS_DETECT:     read_data = detect_next;
      ADDRESS_GATE0:      read_data = gate0_next;
      ADDRESS_GATE1:      read_data = gate1_next;
      ADDRESS_SEGMENTS:   read_data = {16'd0, count_segments};
      ADDRESS_DISCARDS:   read_data = {16'd0, count_discards};
      ADDRESS_RESEEDS:    read_data = {16'd0, count_reseeds};
      ADDRESS_DETECTIONS: read_data = {16'd0, count_detections};
      default:            read_data = 32'd0;
    endcase
  end

  // commit copies the registers into the committed set
  assign commit = write_enable & (write_address == ADDRESS_COMMIT) & write_strobe[0] & write_data[0];

  // A commit that finds a set pending sets the flag, and writing 1 to STATUS
  // bit 2 clears it. The exact rule leaves the flag clear when the commit
  // meets the load of the pending set, because that set is still sent.
  assign replaced_set = commit & status_pending & !(FLAG_EXACT & config_load);
  assign replaced_clear = write_enable & (write_address == ADDRESS_STATUS) & write_strobe[0] & write_data[2];
  assign replaced_next = replaced_set | (commit_replaced & !replaced_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_replaced <= 1'b0;
    end else begin
      commit_replaced <= replaced_next;
    end
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_set <= DEFAULT_SET;
    end else begin
      committed_set <= {gate1, gate0, detect_threshold, reseed_threshold, loop_threshold, loop_mant, loop_shift};
    end
  end

endmodule

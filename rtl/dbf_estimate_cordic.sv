// Iterative vectoring CORDIC for the Doppler estimate
module dbf_estimate_cordic #(
  parameter int STEPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [32:0] real_in,
  input  logic [32:0] imag_in,
  output logic        done,
  output logic [19:0] angle
);

  logic        busy;
  logic [3:0]  step;
  logic        zero;
  logic        gated_clk;

  logic signed [34:0] x;
  logic signed [34:0] y;
  logic [19:0] z;
  logic [34:0] x_start;
  logic [34:0] y_start;
  logic signed [34:0] x_shifted;
  logic signed [34:0] y_shifted;
  logic [19:0] step_angle;
  logic        rotate_down;

  function automatic logic [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 20'd131072;
      4'd1:    arctangent = 20'd77376;
      4'd2:    arctangent = 20'd40884;
      4'd3:    arctangent = 20'd20753;
      4'd4:    arctangent = 20'd10417;
      4'd5:    arctangent = 20'd5213;
      4'd6:    arctangent = 20'd2607;
      4'd7:    arctangent = 20'd1304;
      4'd8:    arctangent = 20'd652;
      4'd9:    arctangent = 20'd326;
      4'd10:   arctangent = 20'd163;
      4'd11:   arctangent = 20'd81;
      4'd12:   arctangent = 20'd41;
      4'd13:   arctangent = 20'd20;
      default: arctangent = 20'd0;
    endcase
  endfunction

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
      zero <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
        zero <= (real_in == 33'd0) & (imag_in == 33'd0);
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // fold the left half-plane onto the right
  assign x_start = real_in[32] ? -{{2{real_in[32]}}, real_in} : {{2{real_in[32]}}, real_in};
  assign y_start = real_in[32] ? -{{2{imag_in[32]}}, imag_in} : {{2{imag_in[32]}}, imag_in};

  // one micro-rotation
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign step_angle = arctangent(step);
  assign rotate_down = !y[34];

  // clock the datapath only while it works
  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      z <= real_in[32] ? 20'h80000 : 20'h00000;
    end else if (rotate_down) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + step_angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - step_angle;
    end
  end

  assign angle = zero ? 20'd0 : z;

endmodule

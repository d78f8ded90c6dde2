// Pipelined vectoring CORDIC

module dbf_vector_cordic #(
  parameter int STEPS = 12,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid_in,
  input  logic signed [19:0]    x_in,
  input  logic signed [19:0]    y_in,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  valid_out,
  output logic signed [21:0]    x_out,
  output logic signed [19:0]    angle_out,
  output logic [SIDE_WIDTH-1:0] side_out
);

  localparam int STAGES = (STEPS + 1) / 2;

  localparam logic [19:0] ANGLE [14] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607,
    20'd1304, 20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20
  };

  localparam logic [19:0] HALF_TURN = 20'h80000;

  logic signed [21:0]    x_next [1:STAGES];
  logic signed [21:0]    y_next [1:STAGES];
  logic [19:0]           angle_next [1:STAGES];
  logic signed [21:0]    x_stage [1:STAGES];
  logic signed [21:0]    y_stage [1:STAGES];
  logic [19:0]           angle_stage [1:STAGES];
  logic [STAGES:1]       zero_stage;
  logic [STAGES:1]       valid_stage;
  logic [SIDE_WIDTH-1:0] side_stage [1:STAGES];

  logic                  fold;
  logic                  y_in_zero;
  logic                  first_up;
  logic                  negate_x_in_x;
  logic                  negate_y_in_x;
  logic                  negate_x_in_y;
  logic                  negate_y_in_y;
  logic signed [21:0]    x_wide;
  logic signed [21:0]    y_wide;
  logic signed [21:0]    x_work;
  logic signed [21:0]    y_work;
  logic signed [21:0]    x_shifted;
  logic signed [21:0]    y_shifted;
  logic [19:0]           angle_work;

  always_comb begin
    // fold into the right half-plane
    fold = x_in[19];
    y_in_zero = (y_in == 20'sd0);
    first_up = fold ? (y_in[19] | y_in_zero) : ~y_in[19];
    x_wide = 22'(x_in);
    y_wide = 22'(y_in);

    // merge the fold negation into micro-rotation 0
    negate_x_in_x = fold;
    negate_y_in_x = fold ^ ~first_up;
    negate_y_in_y = fold;
    negate_x_in_y = fold ^ first_up;
    x_work = (x_wide ^ {22{negate_x_in_x}}) + (y_wide ^ {22{negate_y_in_x}})
           + 22'(negate_x_in_x) + 22'(negate_y_in_x);
    y_work = (y_wide ^ {22{negate_y_in_y}}) + (x_wide ^ {22{negate_x_in_y}})
           + 22'(negate_y_in_y) + 22'(negate_x_in_y);
    angle_work = fold ? HALF_TURN : 20'd0;
    angle_work = first_up ? angle_work + ANGLE[0] : angle_work - ANGLE[0];

    // micro-rotation 1
    x_shifted = x_work >>> 1;
    y_shifted = y_work >>> 1;
    if (!y_work[21]) begin
      x_next[1] = x_work + y_shifted;
      y_next[1] = y_work - x_shifted;
      angle_next[1] = angle_work + ANGLE[1];
    end else begin
      x_next[1] = x_work - y_shifted;
      y_next[1] = y_work + x_shifted;
      angle_next[1] = angle_work - ANGLE[1];
    end

    // two micro-rotations per later stage
    for (int stage = 2; stage <= STAGES; stage++) begin
      x_work = x_stage[stage-1];
      y_work = y_stage[stage-1];
      angle_work = angle_stage[stage-1];
      for (int half = 0; half < 2; half++) begin
        if (2 * (stage - 1) + half < STEPS) begin
          x_shifted = x_work >>> (2 * (stage - 1) + half);
          y_shifted = y_work >>> (2 * (stage - 1) + half);
          if (!y_work[21]) begin
            x_work = x_work + y_shifted;
            y_work = y_work - x_shifted;
            angle_work = angle_work + ANGLE[2 * (stage - 1) + half];
          end else begin
            x_work = x_work - y_shifted;
            y_work = y_work + x_shifted;
            angle_work = angle_work - ANGLE[2 * (stage - 1) + half];
          end
        end
      end
      x_next[stage] = x_work;
      y_next[stage] = y_work;
      angle_next[stage] = angle_work;
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    x_stage[1] <= x_next[1];
    y_stage[1] <= y_next[1];
    angle_stage[1] <= angle_next[1];
    zero_stage[1] <= x_in == 20'sd0 && y_in_zero;
    side_stage[1] <= side_in;
    for (int stage = 2; stage <= STAGES; stage++) begin
      x_stage[stage] <= x_next[stage];
      y_stage[stage] <= y_next[stage];
      angle_stage[stage] <= angle_next[stage];
      zero_stage[stage] <= zero_stage[stage-1];
      side_stage[stage] <= side_stage[stage-1];
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:1], valid_in};
    end
  end

  // a zero vector has angle 0
  assign valid_out = valid_stage[STAGES];
  assign x_out = x_stage[STAGES];
  assign angle_out = zero_stage[STAGES] ? 20'd0 : angle_stage[STAGES];
  assign side_out = side_stage[STAGES];

endmodule

// One cycle of CORDIC steps: a double-step vectoring lane and four rotation pairs.
module engine_cordic #(
  parameter int WIDTH = 30,
  parameter int V_WIDTH = 22,
  parameter int FIRST_SHIFT = 0,
  parameter int STEPS = 2,
  parameter int ITERATIONS = 5
) (
  input  logic [ITERATIONS-1:0] iteration,   // one-hot
  input  logic [3:0] flip,                   // per pair: turn against the vectoring lane
  input  logic [WIDTH-1:0] x_in,
  input  logic [WIDTH-1:0] y_in,
  input  logic [WIDTH-1:0] t0_x_in,
  input  logic [WIDTH-1:0] t0_y_in,
  input  logic [WIDTH-1:0] t1_x_in,
  input  logic [WIDTH-1:0] t1_y_in,
  input  logic [V_WIDTH-1:0] v0_x_in,
  input  logic [V_WIDTH-1:0] v0_y_in,
  input  logic [V_WIDTH-1:0] v1_x_in,
  input  logic [V_WIDTH-1:0] v1_y_in,
  output logic [WIDTH-1:0] x_out,
  output logic [WIDTH-1:0] y_out,
  output logic [WIDTH-1:0] t0_x_out,
  output logic [WIDTH-1:0] t0_y_out,
  output logic [WIDTH-1:0] t1_x_out,
  output logic [WIDTH-1:0] t1_y_out,
  output logic [V_WIDTH-1:0] v0_x_out,
  output logic [V_WIDTH-1:0] v0_y_out,
  output logic [V_WIDTH-1:0] v1_x_out,
  output logic [V_WIDTH-1:0] v1_y_out
);

  logic [WIDTH-1:0] x [STEPS+1];
  logic [WIDTH-1:0] y [STEPS+1];
  logic [WIDTH-1:0] t0_x [STEPS+1];
  logic [WIDTH-1:0] t0_y [STEPS+1];
  logic [WIDTH-1:0] t1_x [STEPS+1];
  logic [WIDTH-1:0] t1_y [STEPS+1];
  logic [V_WIDTH-1:0] v0_x [STEPS+1];
  logic [V_WIDTH-1:0] v0_y [STEPS+1];
  logic [V_WIDTH-1:0] v1_x [STEPS+1];
  logic [V_WIDTH-1:0] v1_y [STEPS+1];

  assign x[0] = x_in;
  assign y[0] = y_in;
  assign t0_x[0] = t0_x_in;
  assign t0_y[0] = t0_y_in;
  assign t1_x[0] = t1_x_in;
  assign t1_y[0] = t1_y_in;
  assign v0_x[0] = v0_x_in;
  assign v0_y[0] = v0_y_in;
  assign v1_x[0] = v1_x_in;
  assign v1_y[0] = v1_y_in;

  for (genvar step = 0; step < STEPS; step++) begin : micro
    logic clockwise;
    logic [3:0] turn;
    logic signed [WIDTH-1:0] x_square;
    logic signed [WIDTH-1:0] y_square;
    logic signed [WIDTH-1:0] x_double;
    logic signed [WIDTH-1:0] y_double;
    logic signed [WIDTH-1:0] t0_x_shift;
    logic signed [WIDTH-1:0] t0_y_shift;
    logic signed [WIDTH-1:0] t1_x_shift;
    logic signed [WIDTH-1:0] t1_y_shift;
    logic signed [V_WIDTH-1:0] v0_x_shift;
    logic signed [V_WIDTH-1:0] v0_y_shift;
    logic signed [V_WIDTH-1:0] v1_x_shift;
    logic signed [V_WIDTH-1:0] v1_y_shift;

    // SHIFT SELECTION
    always_comb begin
      x_square = '0;
      y_square = '0;
      x_double = '0;
      y_double = '0;
      t0_x_shift = '0;
      t0_y_shift = '0;
      t1_x_shift = '0;
      t1_y_shift = '0;
      v0_x_shift = '0;
      v0_y_shift = '0;
      v1_x_shift = '0;
      v1_y_shift = '0;
      for (int k = 0; k < ITERATIONS; k++) begin
        if (iteration[k]) begin
          x_square |= $signed(x[step]) >>> (2 * (FIRST_SHIFT + STEPS * k + step));
          y_square |= $signed(y[step]) >>> (2 * (FIRST_SHIFT + STEPS * k + step));
          if (FIRST_SHIFT + STEPS * k + step == 0) begin
            x_double |= x[step] << 1;
            y_double |= y[step] << 1;
          end else begin
            x_double |= $signed(x[step]) >>> (FIRST_SHIFT + STEPS * k + step - 1);
            y_double |= $signed(y[step]) >>> (FIRST_SHIFT + STEPS * k + step - 1);
          end
          t0_x_shift |= $signed(t0_x[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          t0_y_shift |= $signed(t0_y[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          t1_x_shift |= $signed(t1_x[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          t1_y_shift |= $signed(t1_y[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          v0_x_shift |= $signed(v0_x[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          v0_y_shift |= $signed(v0_y[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          v1_x_shift |= $signed(v1_x[step]) >>> (FIRST_SHIFT + STEPS * k + step);
          v1_y_shift |= $signed(v1_y[step]) >>> (FIRST_SHIFT + STEPS * k + step);
        end
      end
    end

    // VECTORING LANE
    // Both outcomes of the direction are summed in carry-save form and the
    // sign of y picks one, so the sign never waits in front of an adder.
    logic [WIDTH-1:0] x_plus_sum;
    logic [WIDTH-1:0] x_plus_majority;
    logic [WIDTH-1:0] x_minus_sum;
    logic [WIDTH-1:0] x_minus_majority;
    logic [WIDTH-1:0] y_plus_sum;
    logic [WIDTH-1:0] y_plus_majority;
    logic [WIDTH-1:0] y_minus_sum;
    logic [WIDTH-1:0] y_minus_majority;
    logic [WIDTH-1:0] x_plus;
    logic [WIDTH-1:0] x_minus;
    logic [WIDTH-1:0] y_plus;
    logic [WIDTH-1:0] y_minus;

    // x - x_square + y_double, x - x_square - y_double and the same for y
    assign x_plus_sum = x[step] ^ ~x_square ^ y_double;
    assign x_plus_majority = (x[step] & ~x_square) | (x[step] & y_double) | (~x_square & y_double);
    assign x_minus_sum = x[step] ^ ~x_square ^ ~y_double;
    assign x_minus_majority = (x[step] & ~x_square) | (x[step] & ~y_double) | (~x_square & ~y_double);
    assign y_plus_sum = y[step] ^ ~y_square ^ x_double;
    assign y_plus_majority = (y[step] & ~y_square) | (y[step] & x_double) | (~y_square & x_double);
    assign y_minus_sum = y[step] ^ ~y_square ^ ~x_double;
    assign y_minus_majority = (y[step] & ~y_square) | (y[step] & ~x_double) | (~y_square & ~x_double);

    // The second +1 of a double subtraction rides in the free carry LSB.
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) x_plus_adder (.a(x_plus_sum), .b({x_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(x_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) x_minus_adder (.a(x_minus_sum), .b({x_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(x_minus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) y_plus_adder (.a(y_plus_sum), .b({y_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(y_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) y_minus_adder (.a(y_minus_sum), .b({y_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(y_minus));

    assign clockwise = ~y[step][WIDTH-1];
    assign x[step+1] = clockwise ? x_plus : x_minus;
    assign y[step+1] = clockwise ? y_minus : y_plus;

    // ROTATION PAIRS
    // The last step of a cycle waits for a late direction bit, so its adders are the fast kind.
    localparam int LANE_FAST = step == STEPS - 1 ? 1 : 0;

    assign turn = {4{clockwise}} ^ flip;

    engine_adder #(.WIDTH(WIDTH), .FAST(LANE_FAST)) t0_x_adder (.a(t0_x[step]), .b(turn[0] ? t0_y_shift : ~t0_y_shift), .carry_in(~turn[0]), .sum(t0_x[step+1]));
    engine_adder #(.WIDTH(WIDTH), .FAST(LANE_FAST)) t0_y_adder (.a(t0_y[step]), .b(turn[0] ? ~t0_x_shift : t0_x_shift), .carry_in(turn[0]), .sum(t0_y[step+1]));
    engine_adder #(.WIDTH(WIDTH), .FAST(LANE_FAST)) t1_x_adder (.a(t1_x[step]), .b(turn[1] ? t1_y_shift : ~t1_y_shift), .carry_in(~turn[1]), .sum(t1_x[step+1]));
    engine_adder #(.WIDTH(WIDTH), .FAST(LANE_FAST)) t1_y_adder (.a(t1_y[step]), .b(turn[1] ? ~t1_x_shift : t1_x_shift), .carry_in(turn[1]), .sum(t1_y[step+1]));
    engine_adder #(.WIDTH(V_WIDTH), .FAST(LANE_FAST)) v0_x_adder (.a(v0_x[step]), .b(turn[2] ? v0_y_shift : ~v0_y_shift), .carry_in(~turn[2]), .sum(v0_x[step+1]));
    engine_adder #(.WIDTH(V_WIDTH), .FAST(LANE_FAST)) v0_y_adder (.a(v0_y[step]), .b(turn[2] ? ~v0_x_shift : v0_x_shift), .carry_in(turn[2]), .sum(v0_y[step+1]));
    engine_adder #(.WIDTH(V_WIDTH), .FAST(LANE_FAST)) v1_x_adder (.a(v1_x[step]), .b(turn[3] ? v1_y_shift : ~v1_y_shift), .carry_in(~turn[3]), .sum(v1_x[step+1]));
    engine_adder #(.WIDTH(V_WIDTH), .FAST(LANE_FAST)) v1_y_adder (.a(v1_y[step]), .b(turn[3] ? ~v1_x_shift : v1_x_shift), .carry_in(turn[3]), .sum(v1_y[step+1]));
  end

  assign x_out = x[STEPS];
  assign y_out = y[STEPS];
  assign t0_x_out = t0_x[STEPS];
  assign t0_y_out = t0_y[STEPS];
  assign t1_x_out = t1_x[STEPS];
  assign t1_y_out = t1_y[STEPS];
  assign v0_x_out = v0_x[STEPS];
  assign v0_y_out = v0_y[STEPS];
  assign v1_x_out = v1_x[STEPS];
  assign v1_y_out = v1_y[STEPS];

endmodule

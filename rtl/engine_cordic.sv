// One cycle of CORDIC steps: a double-step vectoring lane and four rotation pairs.
module engine_cordic #(
  parameter int WIDTH = 30,
  parameter int V_WIDTH = 22,
  parameter int FIRST_SHIFT = 0,
  parameter int STEPS = 2,
  parameter int ITERATIONS = 5,
  parameter int ENTRY = 0                    // 1: the first iteration takes the entry words
) (
  input  logic [STEPS-1:0][11:0][ITERATIONS-1:0] iteration,   // one-hot, a copy for each shifter of each step
  input  logic [9:0] entry_select,           // copies of: this cycle starts the pass
  input  logic [9:0] clockwise_first,        // copies of the first step's direction, y >= 0, if the pass goes on
  input  logic [9:0] clockwise_entry,        // the same for a pass that starts
  input  logic [3:0] flip,                   // per pair: turn against the vectoring lane
  input  logic [9:0][WIDTH-1:0] entry,       // x, y, t0_x, t0_y, t1_x, t1_y, then the V words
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

  // Word k of a step: x, y, t0_x, t0_y, t1_x, t1_y, v0_x, v0_y, v1_x, v1_y. V words use the low V_WIDTH bits.
  logic [9:0][WIDTH-1:0] word [STEPS+1];
  logic [9:0][WIDTH-1:0] first_word;

  assign first_word = {WIDTH'(v1_y_in), WIDTH'(v1_x_in), WIDTH'(v0_y_in), WIDTH'(v0_x_in), t1_y_in, t1_x_in, t0_y_in,
                       t0_x_in, y_in, x_in};

  for (genvar k = 0; k < 10; k++) begin : gen_first
    if (ENTRY != 0) begin : from_entry
      assign word[0][k] = entry_select[k] ? entry[k] : first_word[k];
    end else begin : from_input
      assign word[0][k] = first_word[k];
    end
  end

  for (genvar step = 0; step < STEPS; step++) begin : micro
    localparam int SHIFT = FIRST_SHIFT + step;      // shift of iteration 0 in this step
    localparam int STEP_ENTRY = step == 0 ? ENTRY : 0;

    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [9:0][WIDTH-1:0] shift_source;     // the entry choice happens inside the shifters
    logic [9:0] clockwise;                   // x, y, then each lane word
    logic [7:0] turn;
    logic [WIDTH-1:0] x_square;
    logic [WIDTH-1:0] y_square;
    logic [WIDTH-1:0] x_double;
    logic [WIDTH-1:0] y_double;
    logic [7:0][WIDTH-1:0] lane_shift;       // the partner word of each lane word, shifted

    assign x = word[step][0];
    assign y = word[step][1];
    assign shift_source = step == 0 ? first_word : word[step];

    // SHIFT SELECTION
    // Each shifter has its own copy of the one-hot iteration, so that no select drives more than one word.
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * SHIFT), .STRIDE(2 * STEPS), .ENTRY(STEP_ENTRY))
      x_square_shift (.value(shift_source[0]), .entry(entry[0]), .select(iteration[step][0]), .shifted(x_square));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * SHIFT), .STRIDE(2 * STEPS), .ENTRY(STEP_ENTRY))
      y_square_shift (.value(shift_source[1]), .entry(entry[1]), .select(iteration[step][1]), .shifted(y_square));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT - 1), .STRIDE(STEPS), .ENTRY(STEP_ENTRY))
      x_double_shift (.value(shift_source[0]), .entry(entry[0]), .select(iteration[step][2]), .shifted(x_double));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT - 1), .STRIDE(STEPS), .ENTRY(STEP_ENTRY))
      y_double_shift (.value(shift_source[1]), .entry(entry[1]), .select(iteration[step][3]), .shifted(y_double));

    // Lane word 2 j + 2 takes the shifted word of its partner, 2 j + 3 or 2 j + 2, each in its own width.
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane_shift
      localparam int PARTNER = (lane % 2 == 0) ? lane + 3 : lane + 1;
      localparam int LANE_WIDTH = lane < 4 ? WIDTH : V_WIDTH;
      logic [LANE_WIDTH-1:0] partner_shifted;

      engine_shift #(.WIDTH(LANE_WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT), .STRIDE(STEPS), .ENTRY(STEP_ENTRY))
        partner_shift (
          .value(shift_source[PARTNER][LANE_WIDTH-1:0]),
          .entry(entry[PARTNER][LANE_WIDTH-1:0]),
          .select(iteration[step][4+lane]),
          .shifted(partner_shifted)
        );

      assign lane_shift[lane] = WIDTH'(partner_shifted);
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
    assign x_plus_sum = x ^ ~x_square ^ y_double;
    assign x_plus_majority = (x & ~x_square) | (x & y_double) | (~x_square & y_double);
    assign x_minus_sum = x ^ ~x_square ^ ~y_double;
    assign x_minus_majority = (x & ~x_square) | (x & ~y_double) | (~x_square & ~y_double);
    assign y_plus_sum = y ^ ~y_square ^ x_double;
    assign y_plus_majority = (y & ~y_square) | (y & x_double) | (~y_square & x_double);
    assign y_minus_sum = y ^ ~y_square ^ ~x_double;
    assign y_minus_majority = (y & ~y_square) | (y & ~x_double) | (~y_square & ~x_double);

    // The second +1 of a double subtraction rides in the free carry LSB.
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) x_plus_adder (.a(x_plus_sum), .b({x_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(x_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) x_minus_adder (.a(x_minus_sum), .b({x_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(x_minus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) y_plus_adder (.a(y_plus_sum), .b({y_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(y_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(1)) y_minus_adder (.a(y_minus_sum), .b({y_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(y_minus));

    // The first step takes its direction from register copies, later steps from the previous step's y. Both
    // candidates of the first direction are registered so that the choice is made here, early in the cycle.
    if (step == 0) begin : registered_direction
      assign clockwise = (entry_select & clockwise_entry) | (~entry_select & clockwise_first);
    end else begin : computed_direction
      assign clockwise = {10{~y[WIDTH-1]}};
    end

    assign word[step+1][0] = clockwise[0] ? x_plus : x_minus;
    assign word[step+1][1] = clockwise[1] ? y_minus : y_plus;

    // ROTATION PAIRS
    // The last step of a cycle waits for a late direction bit, so its adders are the fast kind.
    localparam int LANE_FAST = step == STEPS - 1 ? 1 : 0;

    assign turn = clockwise[9:2] ^ {flip[3], flip[3], flip[2], flip[2], flip[1], flip[1], flip[0], flip[0]};

    // The x word of a pair adds its shifted partner on a turn, the y word subtracts it.
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      localparam int LANE_WIDTH = lane < 4 ? WIDTH : V_WIDTH;
      logic add;
      logic [LANE_WIDTH-1:0] partner;
      logic [LANE_WIDTH-1:0] result;

      assign add = lane % 2 == 0 ? turn[lane] : ~turn[lane];
      assign partner = lane_shift[lane][LANE_WIDTH-1:0];

      engine_adder #(.WIDTH(LANE_WIDTH), .FAST(LANE_FAST)) adder (
        .a(word[step][2+lane][LANE_WIDTH-1:0]),
        .b(add ? partner : ~partner),
        .carry_in(~add),
        .sum(result)
      );

      assign word[step+1][2+lane] = WIDTH'(result);
    end
  end

  assign x_out = word[STEPS][0];
  assign y_out = word[STEPS][1];
  assign t0_x_out = word[STEPS][2];
  assign t0_y_out = word[STEPS][3];
  assign t1_x_out = word[STEPS][4];
  assign t1_y_out = word[STEPS][5];
  assign v0_x_out = word[STEPS][6][V_WIDTH-1:0];
  assign v0_y_out = word[STEPS][7][V_WIDTH-1:0];
  assign v1_x_out = word[STEPS][8][V_WIDTH-1:0];
  assign v1_y_out = word[STEPS][9][V_WIDTH-1:0];

endmodule

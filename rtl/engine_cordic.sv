// One cycle of CORDIC steps: a double-step vectoring lane and four rotation pairs.
module engine_cordic #(
  parameter int WIDTH = 30,
  parameter int V_WIDTH = 22,
  parameter int FIRST_SHIFT = 0,
  parameter int STEPS = 2,
  parameter int ITERATIONS = 5,
  parameter int ENTRY = 0                    // 1: the lanes' first iteration takes the entry words
) (
  input  logic [7:0][ITERATIONS-1:0] first_iteration,         // one-hot, a copy for each first-step lane shifter
  input  logic [STEPS-1:1][11:0][ITERATIONS-1:0] iteration,   // the same for every shifter of the later steps
  input  logic [3:0][ITERATIONS-1:0] next_iteration,          // one-hot for the next cycle, choice 0 a pass that starts
  input  logic [9:0] entry_select,           // copies of: this cycle starts the pass
  input  logic [9:0] turn_first,             // first step's direction per word, flip applied, if the pass goes on
  input  logic [9:0] turn_entry,             // the same for a pass that starts
  input  logic [7:0] flip,                   // copies per lane word for the later steps: its pair turns the other way
  input  logic [9:0][WIDTH-1:0] entry,       // lane words of a pass that starts, at their word positions
  input  logic [WIDTH-1:0] next_x_entry,     // x and y of a pass that starts in the next cycle
  input  logic [WIDTH-1:0] next_y_entry,
  input  logic [WIDTH-1:0] x_in,
  input  logic [WIDTH-1:0] y_in,
  input  logic [WIDTH-1:0] x_square_in,      // x and y shifted for the first step, registered a cycle ahead
  input  logic [WIDTH-1:0] y_square_in,
  input  logic [WIDTH-1:0] x_double_in,
  input  logic [WIDTH-1:0] y_double_in,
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
  output logic [WIDTH-1:0] x_square_out,     // x_out and y_out shifted for the next cycle's first step
  output logic [WIDTH-1:0] y_square_out,
  output logic [WIDTH-1:0] x_double_out,
  output logic [WIDTH-1:0] y_double_out,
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

  assign word[0] = {WIDTH'(v1_y_in), WIDTH'(v1_x_in), WIDTH'(v0_y_in), WIDTH'(v0_x_in), t1_y_in, t1_x_in, t0_y_in,
                    t0_x_in, y_in, x_in};

  // FIRST STEP
  // x and y arrive already shifted, and the direction comes from register copies, so the cycle starts at the
  // carry-save stage. Both outcomes are summed, as in the later steps, and the direction picks one.
  logic [9:0] turn;                          // direction of x, y and each lane word
  logic [WIDTH-1:0] first_x_plus_sum;
  logic [WIDTH-1:0] first_x_plus_majority;
  logic [WIDTH-1:0] first_x_minus_sum;
  logic [WIDTH-1:0] first_x_minus_majority;
  logic [WIDTH-1:0] first_y_plus_sum;
  logic [WIDTH-1:0] first_y_plus_majority;
  logic [WIDTH-1:0] first_y_minus_sum;
  logic [WIDTH-1:0] first_y_minus_majority;
  logic [WIDTH-1:0] first_x_plus;
  logic [WIDTH-1:0] first_x_minus;
  logic [WIDTH-1:0] first_y_plus;
  logic [WIDTH-1:0] first_y_minus;

  assign turn = (entry_select & turn_entry) | (~entry_select & turn_first);

  // x - x_square + y_double, x - x_square - y_double and the same for y
  assign first_x_plus_sum = x_in ^ ~x_square_in ^ y_double_in;
  assign first_x_plus_majority = (x_in & ~x_square_in) | (x_in & y_double_in) | (~x_square_in & y_double_in);
  assign first_x_minus_sum = x_in ^ ~x_square_in ^ ~y_double_in;
  assign first_x_minus_majority = (x_in & ~x_square_in) | (x_in & ~y_double_in) | (~x_square_in & ~y_double_in);
  assign first_y_plus_sum = y_in ^ ~y_square_in ^ x_double_in;
  assign first_y_plus_majority = (y_in & ~y_square_in) | (y_in & x_double_in) | (~y_square_in & x_double_in);
  assign first_y_minus_sum = y_in ^ ~y_square_in ^ ~x_double_in;
  assign first_y_minus_majority = (y_in & ~y_square_in) | (y_in & ~x_double_in) | (~y_square_in & ~x_double_in);

  // The second +1 of a double subtraction rides in the free carry LSB.
  engine_adder #(.WIDTH(WIDTH), .FAST(2)) x_plus_adder (
    .a(first_x_plus_sum),
    .b({first_x_plus_majority[WIDTH-2:0], 1'b0}),
    .carry_in(1'b1),
    .sum(first_x_plus)
  );

  engine_adder #(.WIDTH(WIDTH), .FAST(2)) x_minus_adder (
    .a(first_x_minus_sum),
    .b({first_x_minus_majority[WIDTH-2:0], 1'b1}),
    .carry_in(1'b1),
    .sum(first_x_minus)
  );

  engine_adder #(.WIDTH(WIDTH), .FAST(2)) y_plus_adder (
    .a(first_y_plus_sum),
    .b({first_y_plus_majority[WIDTH-2:0], 1'b0}),
    .carry_in(1'b1),
    .sum(first_y_plus)
  );

  engine_adder #(.WIDTH(WIDTH), .FAST(2)) y_minus_adder (
    .a(first_y_minus_sum),
    .b({first_y_minus_majority[WIDTH-2:0], 1'b1}),
    .carry_in(1'b1),
    .sum(first_y_minus)
  );

  assign word[1][0] = turn[0] ? first_x_plus : first_x_minus;
  assign word[1][1] = turn[1] ? first_y_minus : first_y_plus;

  // ROTATION PAIRS OF THE FIRST STEP
  // Lane word 2 j + 2 takes the shifted word of its partner, 2 j + 3 or 2 j + 2, each in its own width. The x
  // word of a pair adds its shifted partner on a turn, the y word subtracts it.
  for (genvar lane = 0; lane < 8; lane++) begin : first_lane
    localparam int PARTNER = (lane % 2 == 0) ? lane + 3 : lane + 1;
    localparam int LANE_WIDTH = lane < 4 ? WIDTH : V_WIDTH;
    logic add;
    logic [LANE_WIDTH-1:0] a;
    logic [LANE_WIDTH-1:0] partner;
    logic [LANE_WIDTH-1:0] result;

    if (ENTRY != 0) begin : from_entry
      assign a = entry_select[2+lane] ? entry[2+lane][LANE_WIDTH-1:0] : word[0][2+lane][LANE_WIDTH-1:0];
    end else begin : from_input
      assign a = word[0][2+lane][LANE_WIDTH-1:0];
    end

    engine_shift #(.WIDTH(LANE_WIDTH), .COUNT(ITERATIONS), .FIRST(FIRST_SHIFT), .STRIDE(STEPS), .ENTRY(ENTRY))
      partner_shift (
        .value(word[0][PARTNER][LANE_WIDTH-1:0]),
        .entry(entry[PARTNER][LANE_WIDTH-1:0]),
        .select(first_iteration[lane]),
        .shifted(partner)
      );

    assign add = lane % 2 == 0 ? turn[2+lane] : ~turn[2+lane];

    engine_adder #(.WIDTH(LANE_WIDTH), .FAST(1)) adder (
      .a(a),
      .b(add ? partner : ~partner),
      .carry_in(~add),
      .sum(result)
    );

    assign word[1][2+lane] = WIDTH'(result);
  end

  // LATER STEPS
  // A later step waits for the sign of the previous y. The vectoring sums are formed both ways and the sign
  // picks one, so it never waits in front of their adders.
  for (genvar step = 1; step < STEPS; step++) begin : micro
    localparam int SHIFT = FIRST_SHIFT + step;      // shift of iteration 0 in this step

    logic clockwise;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] x_square;
    logic [WIDTH-1:0] y_square;
    logic [WIDTH-1:0] x_double;
    logic [WIDTH-1:0] y_double;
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

    assign x = word[step][0];
    assign y = word[step][1];
    assign clockwise = ~y[WIDTH-1];

    // SHIFT SELECTION
    // Each shifter has its own copy of the one-hot iteration, so that no select drives more than one word.
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * SHIFT), .STRIDE(2 * STEPS))
      x_square_shift (.value(x), .entry('0), .select(iteration[step][0]), .shifted(x_square));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * SHIFT), .STRIDE(2 * STEPS))
      y_square_shift (.value(y), .entry('0), .select(iteration[step][1]), .shifted(y_square));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT - 1), .STRIDE(STEPS))
      x_double_shift (.value(x), .entry('0), .select(iteration[step][2]), .shifted(x_double));
    engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT - 1), .STRIDE(STEPS))
      y_double_shift (.value(y), .entry('0), .select(iteration[step][3]), .shifted(y_double));

    // VECTORING LANE
    assign x_plus_sum = x ^ ~x_square ^ y_double;
    assign x_plus_majority = (x & ~x_square) | (x & y_double) | (~x_square & y_double);
    assign x_minus_sum = x ^ ~x_square ^ ~y_double;
    assign x_minus_majority = (x & ~x_square) | (x & ~y_double) | (~x_square & ~y_double);
    assign y_plus_sum = y ^ ~y_square ^ x_double;
    assign y_plus_majority = (y & ~y_square) | (y & x_double) | (~y_square & x_double);
    assign y_minus_sum = y ^ ~y_square ^ ~x_double;
    assign y_minus_majority = (y & ~y_square) | (y & ~x_double) | (~y_square & ~x_double);

    engine_adder #(.WIDTH(WIDTH), .FAST(2)) x_plus_adder (.a(x_plus_sum), .b({x_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(x_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(2)) x_minus_adder (.a(x_minus_sum), .b({x_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(x_minus));
    engine_adder #(.WIDTH(WIDTH), .FAST(2)) y_plus_adder (.a(y_plus_sum), .b({y_plus_majority[WIDTH-2:0], 1'b0}), .carry_in(1'b1), .sum(y_plus));
    engine_adder #(.WIDTH(WIDTH), .FAST(2)) y_minus_adder (.a(y_minus_sum), .b({y_minus_majority[WIDTH-2:0], 1'b1}), .carry_in(1'b1), .sum(y_minus));

    assign word[step+1][0] = clockwise ? x_plus : x_minus;
    assign word[step+1][1] = clockwise ? y_minus : y_plus;

    // ROTATION PAIRS
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      localparam int PARTNER = (lane % 2 == 0) ? lane + 3 : lane + 1;
      localparam int LANE_WIDTH = lane < 4 ? WIDTH : V_WIDTH;
      logic add;
      logic [LANE_WIDTH-1:0] partner;
      logic [LANE_WIDTH-1:0] result;

      engine_shift #(.WIDTH(LANE_WIDTH), .COUNT(ITERATIONS), .FIRST(SHIFT), .STRIDE(STEPS))
        partner_shift (
          .value(word[step][PARTNER][LANE_WIDTH-1:0]),
          .entry('0),
          .select(iteration[step][4+lane]),
          .shifted(partner)
        );

      assign add = lane % 2 == 0 ? clockwise ^ flip[lane] : ~(clockwise ^ flip[lane]);

      engine_adder #(.WIDTH(LANE_WIDTH), .FAST(1)) adder (
        .a(word[step][2+lane][LANE_WIDTH-1:0]),
        .b(add ? partner : ~partner),
        .carry_in(~add),
        .sum(result)
      );

      assign word[step+1][2+lane] = WIDTH'(result);
    end
  end

  // NEXT SHIFTS
  // x and y are shifted for the next cycle's first step here, behind the last step, where the one-hot selects
  // have long settled. At the start of the cycle they would add the select fan-out to the loop. A pass that
  // starts takes the shift of its entry words.
  engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * FIRST_SHIFT), .STRIDE(2 * STEPS), .ENTRY(1))
    x_square_next (.value(word[STEPS][0]), .entry(next_x_entry), .select(next_iteration[0]),
                   .shifted(x_square_out));
  engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(2 * FIRST_SHIFT), .STRIDE(2 * STEPS), .ENTRY(1))
    y_square_next (.value(word[STEPS][1]), .entry(next_y_entry), .select(next_iteration[1]),
                   .shifted(y_square_out));
  engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(FIRST_SHIFT - 1), .STRIDE(STEPS), .ENTRY(1))
    x_double_next (.value(word[STEPS][0]), .entry(next_x_entry), .select(next_iteration[2]),
                   .shifted(x_double_out));
  engine_shift #(.WIDTH(WIDTH), .COUNT(ITERATIONS), .FIRST(FIRST_SHIFT - 1), .STRIDE(STEPS), .ENTRY(1))
    y_double_next (.value(word[STEPS][1]), .entry(next_y_entry), .select(next_iteration[3]),
                   .shifted(y_double_out));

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

// Leading-one normalizer and table interpolation for log3, square root and the arcsine factor.
module param_interpolator (
  input  logic        clk,
  input  logic        load,        // operand for the next issue
  input  logic [31:0] operand,     // log3 or square root argument
  input  logic [1:0]  issue,       // 0 idle, 1 log3, 2 square root, 3 arcsine factor
  input  logic [12:0] arc_operand, // bits 31 to 19 of the arcsine factor argument, in the issue cycle
  output logic [15:0] mantissa,    // normalized operand, from the cycle after its load
  output logic [4:0]  exponent,
  output logic [20:0] result,      // two cycles after the issue
  output logic [3:0]  result_half  // floor(exponent / 2) of a root
);

  localparam logic [1:0] FUNCTION_LOG = 2'd1;
  localparam logic [1:0] FUNCTION_ROOT = 2'd2;
  localparam logic [1:0] FUNCTION_ARC = 2'd3;
  localparam logic [20:0] LOG3_OF_TWO = 21'd41349;  // round(2^16 / log2 3)

  // TABLES
  // {base, slope} by segment
  localparam logic [26:0] LOG_TABLE [32] = '{
    {16'd4, 11'd1836}, {16'd1839, 11'd1781}, {16'd3620, 11'd1729}, {16'd5349, 11'd1680},
    {16'd7029, 11'd1634}, {16'd8663, 11'd1591}, {16'd10254, 11'd1550}, {16'd11803, 11'd1510},
    {16'd13314, 11'd1473}, {16'd14786, 11'd1438}, {16'd16224, 11'd1404}, {16'd17627, 11'd1371},
    {16'd18999, 11'd1341}, {16'd20339, 11'd1311}, {16'd21650, 11'd1283}, {16'd22933, 11'd1256},
    {16'd24189, 11'd1230}, {16'd25419, 11'd1205}, {16'd26624, 11'd1181}, {16'd27805, 11'd1158},
    {16'd28964, 11'd1136}, {16'd30100, 11'd1115}, {16'd31215, 11'd1095}, {16'd32309, 11'd1075},
    {16'd33384, 11'd1056}, {16'd34440, 11'd1037}, {16'd35477, 11'd1020}, {16'd36497, 11'd1003},
    {16'd37500, 11'd986}, {16'd38486, 11'd970}, {16'd39456, 11'd954}, {16'd40410, 11'd939}
  };

  localparam logic [26:0] ROOT_TABLE [64] = '{
    {16'd32768, 11'd508}, {16'd33277, 11'd500}, {16'd33777, 11'd493}, {16'd34270, 11'd486},
    {16'd34756, 11'd479}, {16'd35236, 11'd473}, {16'd35708, 11'd467}, {16'd36175, 11'd461},
    {16'd36636, 11'd455}, {16'd37091, 11'd450}, {16'd37541, 11'd444}, {16'd37985, 11'd439},
    {16'd38424, 11'd434}, {16'd38858, 11'd429}, {16'd39288, 11'd425}, {16'd39712, 11'd420},
    {16'd40133, 11'd416}, {16'd40549, 11'd412}, {16'd40960, 11'd408}, {16'd41368, 11'd404},
    {16'd41771, 11'd400}, {16'd42171, 11'd396}, {16'd42567, 11'd392}, {16'd42959, 11'd389},
    {16'd43348, 11'd385}, {16'd43734, 11'd382}, {16'd44115, 11'd379}, {16'd44494, 11'd375},
    {16'd44870, 11'd372}, {16'd45242, 11'd369}, {16'd45611, 11'd366}, {16'd45978, 11'd363},
    {16'd46342, 11'd719}, {16'd47060, 11'd708}, {16'd47768, 11'd697}, {16'd48465, 11'd687},
    {16'd49153, 11'd678}, {16'd49831, 11'd669}, {16'd50499, 11'd660}, {16'd51160, 11'd652},
    {16'd51811, 11'd644}, {16'd52455, 11'd636}, {16'd53091, 11'd628}, {16'd53719, 11'd621},
    {16'd54340, 11'd614}, {16'd54954, 11'd607}, {16'd55561, 11'd601}, {16'd56162, 11'd594},
    {16'd56756, 11'd588}, {16'd57344, 11'd582}, {16'd57927, 11'd576}, {16'd58503, 11'd571},
    {16'd59074, 11'd565}, {16'd59639, 11'd560}, {16'd60199, 11'd555}, {16'd60754, 11'd550},
    {16'd61304, 11'd545}, {16'd61849, 11'd540}, {16'd62389, 11'd536}, {16'd62924, 11'd531},
    {16'd63455, 11'd527}, {16'd63982, 11'd522}, {16'd64504, 11'd518}, {16'd65022, 11'd514}
  };

  localparam logic [26:0] ARC_TABLE [17] = '{
    {16'd41721, 11'd220}, {16'd41942, 11'd227}, {16'd42168, 11'd234}, {16'd42402, 11'd241},
    {16'd42643, 11'd249}, {16'd42892, 11'd257}, {16'd43149, 11'd266}, {16'd43415, 11'd275},
    {16'd43690, 11'd286}, {16'd43975, 11'd296}, {16'd44272, 11'd308}, {16'd44580, 11'd321},
    {16'd44901, 11'd335}, {16'd45236, 11'd350}, {16'd45587, 11'd367}, {16'd45954, 11'd386},
    {16'd46341, 11'd0}
  };

  // NORMALIZER
  // Each bit of the leading-zero count is the zero flag of the upper half of
  // the window that the higher bits leave, so the count does not wait for the
  // shifted word. A zero operand gives exponent 0 and mantissa 0.
  logic        zeros_16;
  logic        zeros_8;
  logic        zeros_4;
  logic        zeros_2;
  logic        zeros_1;
  logic [4:0]  leading_zeros;
  logic [1:0]  upper_zero_8;
  logic [3:0]  upper_zero_4;
  logic [7:0]  upper_zero_2;
  logic [15:0] upper_zero_1;
  logic [31:0] by_16;
  logic [31:0] by_8;
  logic [31:0] by_4;
  logic [31:0] by_2;
  logic [31:0] by_1;

  for (genvar window = 0; window < 16; window++) begin : zero_flags
    if (window < 2) begin : width_8
      assign upper_zero_8[window] = operand[31 - 16 * window -: 8] == 8'd0;
    end
    if (window < 4) begin : width_4
      assign upper_zero_4[window] = operand[31 - 8 * window -: 4] == 4'd0;
    end
    if (window < 8) begin : width_2
      assign upper_zero_2[window] = operand[31 - 4 * window -: 2] == 2'd0;
    end
    assign upper_zero_1[window] = !operand[31 - 2 * window];
  end

  assign zeros_16 = operand[31:16] == 16'd0;
  assign zeros_8 = upper_zero_8[zeros_16];
  assign zeros_4 = upper_zero_4[{zeros_16, zeros_8}];
  assign zeros_2 = upper_zero_2[{zeros_16, zeros_8, zeros_4}];
  assign zeros_1 = upper_zero_1[{zeros_16, zeros_8, zeros_4, zeros_2}];
  assign leading_zeros = {zeros_16, zeros_8, zeros_4, zeros_2, zeros_1};

  assign by_16 = zeros_16 ? {operand[15:0], 16'd0} : operand;
  assign by_8 = zeros_8 ? {by_16[23:0], 8'd0} : by_16;
  assign by_4 = zeros_4 ? {by_8[27:0], 4'd0} : by_8;
  assign by_2 = zeros_2 ? {by_4[29:0], 2'd0} : by_4;
  assign by_1 = zeros_1 ? {by_2[30:0], 1'b0} : by_2;

  always_ff @(posedge clk) begin
    if (load) begin
      mantissa <= by_1[31:16];
      exponent <= operand == 32'd0 ? 5'd0 : ~leading_zeros;
    end
  end

  // SEGMENT
  // The entry is read from the registered mantissa in the issue cycle, and the
  // exponent term of the logarithm is formed beside it.
  logic [26:0] log_entry;
  logic [26:0] root_entry;
  logic [26:0] arc_entry;
  logic [26:0] entry_first;
  logic [9:0]  fraction_first;
  logic [20:0] offset_first;
  logic [3:0]  half_first;

  always_comb begin
    log_entry = '0;
    root_entry = '0;
    arc_entry = '0;
    for (int segment = 0; segment < 64; segment++) begin
      if (segment < 32) begin
        log_entry = log_entry | (LOG_TABLE[segment] & {27{mantissa[14:10] == 5'(segment)}});
      end
      root_entry = root_entry | (ROOT_TABLE[segment] & {27{{exponent[0], mantissa[14:10]} == 6'(segment)}});
      if (segment < 17) begin
        arc_entry = arc_entry | (ARC_TABLE[segment] & {27{arc_operand[12:8] == 5'(segment)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    case (issue)
      FUNCTION_ARC: begin
        entry_first <= arc_entry;
        fraction_first <= {arc_operand[7:0], 2'b00};
      end
      FUNCTION_ROOT: begin
        entry_first <= root_entry;
        fraction_first <= mantissa[9:0];
      end
      default: begin
        entry_first <= log_entry;
        fraction_first <= mantissa[9:0];
      end
    endcase
    offset_first <= issue == FUNCTION_LOG ? {16'd0, exponent} * LOG3_OF_TWO : 21'd0;
    half_first <= exponent[4:1];
  end

  // INTERPOLATION
  // base + offset + ((slope * fraction) >> 10) is formed as one sum at 2^-10,
  // whose low ten bits only carry into the result.
  logic [11:0][30:0] terms;
  logic [30:0]       term_sum;
  logic [30:0]       term_carry;
  logic [30:0]       interpolated;

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : slope_rows
    assign terms[bit_index] = 31'(entry_first[10:0] & {11{fraction_first[bit_index]}}) << bit_index;
  end
  assign terms[10] = 31'({entry_first[26:11], 10'd0});
  assign terms[11] = 31'({offset_first, 10'd0});

  engine_sum #(
    .WIDTH   (31),
    .TERMS   (12),
    .RESOLVE (0)
  ) u_terms (
    .terms      (terms),
    .carry_in   (1'b0),
    .sum        (),
    .save_sum   (term_sum),
    .save_carry (term_carry)
  );

  engine_adder #(
    .WIDTH (31),
    .FAST  (1)
  ) u_adder (
    .a        (term_sum),
    .b        (term_carry),
    .carry_in (1'b0),
    .sum      (interpolated)
  );

  always_ff @(posedge clk) begin
    result <= interpolated[30:10];
    result_half <= half_first;
  end

endmodule

// Leading-one normalizer and table interpolation for log3, square root and the arcsine factor.
module param_interpolator (
  input  logic        clk,
  input  logic [1:0]  issue,       // 0 idle, 1 log3, 2 square root, 3 arcsine factor
  input  logic [31:0] operand,     // log3 or square root argument
  input  logic [12:0] arc_operand, // bits 31 to 19 of the arcsine factor argument
  output logic [15:0] mantissa,    // operand normalized in the issue cycle
  output logic [4:0]  exponent,
  output logic [20:0] result,      // two cycles after the issue
  output logic [3:0]  result_half  // floor(exponent / 2) of a root
);

  localparam logic [1:0] FUNCTION_LOG = 2'd1;
  localparam logic [1:0] FUNCTION_ROOT = 2'd2;
  localparam logic [1:0] FUNCTION_ARC = 2'd3;
  localparam logic [20:0] LOG3_OF_TWO = 21'd41349;  // round(2^16 / log2 3)

  // NORMALIZER
  // Five shift stages move the leading one to bit 31, each by a power of two
  // when the bits above it are all zero. A zero operand gives exponent 0.
  logic [31:0] by_16;
  logic [31:0] by_8;
  logic [31:0] by_4;
  logic [31:0] by_2;
  logic [31:0] by_1;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = operand[31:16] == 16'd0;
  assign by_16 = leading_zeros[4] ? {operand[15:0], 16'd0} : operand;
  assign leading_zeros[3] = by_16[31:24] == 8'd0;
  assign by_8 = leading_zeros[3] ? {by_16[23:0], 8'd0} : by_16;
  assign leading_zeros[2] = by_8[31:28] == 4'd0;
  assign by_4 = leading_zeros[2] ? {by_8[27:0], 4'd0} : by_8;
  assign leading_zeros[1] = by_4[31:30] == 2'd0;
  assign by_2 = leading_zeros[1] ? {by_4[29:0], 2'd0} : by_4;
  assign leading_zeros[0] = !by_2[31];
  assign by_1 = leading_zeros[0] ? {by_2[30:0], 1'b0} : by_2;

  assign exponent = by_1[31] ? 5'd31 - leading_zeros : 5'd0;
  assign mantissa = by_1[31:16];

  // SEGMENT AND FRACTION
  logic [1:0] function_first;
  logic [5:0] index_first;
  logic [9:0] fraction_first;
  logic [4:0] exponent_first;

  always_ff @(posedge clk) begin
    function_first <= issue;
    exponent_first <= exponent;
    if (issue == FUNCTION_ARC) begin
      index_first <= {1'b0, arc_operand[12:8]};
      fraction_first <= {arc_operand[7:0], 2'b00};
    end else if (issue == FUNCTION_ROOT) begin
      index_first <= {exponent[0], mantissa[14:10]};
      fraction_first <= mantissa[9:0];
    end else begin
      index_first <= {1'b0, mantissa[14:10]};
      fraction_first <= mantissa[9:0];
    end
  end

  // TABLES
  logic [26:0] log_entry;
  logic [26:0] root_entry;
  logic [26:0] arc_entry;
  logic [26:0] entry;

  always_comb begin
    case (index_first[4:0])
      5'd0: log_entry = {16'd4, 11'd1836};
      5'd1: log_entry = {16'd1839, 11'd1781};
      5'd2: log_entry = {16'd3620, 11'd1729};
      5'd3: log_entry = {16'd5349, 11'd1680};
      5'd4: log_entry = {16'd7029, 11'd1634};
      5'd5: log_entry = {16'd8663, 11'd1591};
      5'd6: log_entry = {16'd10254, 11'd1550};
      5'd7: log_entry = {16'd11803, 11'd1510};
      5'd8: log_entry = {16'd13314, 11'd1473};
      5'd9: log_entry = {16'd14786, 11'd1438};
      5'd10: log_entry = {16'd16224, 11'd1404};
      5'd11: log_entry = {16'd17627, 11'd1371};
      5'd12: log_entry = {16'd18999, 11'd1341};
      5'd13: log_entry = {16'd20339, 11'd1311};
      5'd14: log_entry = {16'd21650, 11'd1283};
      5'd15: log_entry = {16'd22933, 11'd1256};
      5'd16: log_entry = {16'd24189, 11'd1230};
      5'd17: log_entry = {16'd25419, 11'd1205};
      5'd18: log_entry = {16'd26624, 11'd1181};
      5'd19: log_entry = {16'd27805, 11'd1158};
      5'd20: log_entry = {16'd28964, 11'd1136};
      5'd21: log_entry = {16'd30100, 11'd1115};
      5'd22: log_entry = {16'd31215, 11'd1095};
      5'd23: log_entry = {16'd32309, 11'd1075};
      5'd24: log_entry = {16'd33384, 11'd1056};
      5'd25: log_entry = {16'd34440, 11'd1037};
      5'd26: log_entry = {16'd35477, 11'd1020};
      5'd27: log_entry = {16'd36497, 11'd1003};
      5'd28: log_entry = {16'd37500, 11'd986};
      5'd29: log_entry = {16'd38486, 11'd970};
      5'd30: log_entry = {16'd39456, 11'd954};
      5'd31: log_entry = {16'd40410, 11'd939};
      default: log_entry = 27'd0;
    endcase
  end

  always_comb begin
    case (index_first)
      6'd0: root_entry = {16'd32768, 11'd508};
      6'd1: root_entry = {16'd33277, 11'd500};
      6'd2: root_entry = {16'd33777, 11'd493};
      6'd3: root_entry = {16'd34270, 11'd486};
      6'd4: root_entry = {16'd34756, 11'd479};
      6'd5: root_entry = {16'd35236, 11'd473};
      6'd6: root_entry = {16'd35708, 11'd467};
      6'd7: root_entry = {16'd36175, 11'd461};
      6'd8: root_entry = {16'd36636, 11'd455};
      6'd9: root_entry = {16'd37091, 11'd450};
      6'd10: root_entry = {16'd37541, 11'd444};
      6'd11: root_entry = {16'd37985, 11'd439};
      6'd12: root_entry = {16'd38424, 11'd434};
      6'd13: root_entry = {16'd38858, 11'd429};
      6'd14: root_entry = {16'd39288, 11'd425};
      6'd15: root_entry = {16'd39712, 11'd420};
      6'd16: root_entry = {16'd40133, 11'd416};
      6'd17: root_entry = {16'd40549, 11'd412};
      6'd18: root_entry = {16'd40960, 11'd408};
      6'd19: root_entry = {16'd41368, 11'd404};
      6'd20: root_entry = {16'd41771, 11'd400};
      6'd21: root_entry = {16'd42171, 11'd396};
      6'd22: root_entry = {16'd42567, 11'd392};
      6'd23: root_entry = {16'd42959, 11'd389};
      6'd24: root_entry = {16'd43348, 11'd385};
      6'd25: root_entry = {16'd43734, 11'd382};
      6'd26: root_entry = {16'd44115, 11'd379};
      6'd27: root_entry = {16'd44494, 11'd375};
      6'd28: root_entry = {16'd44870, 11'd372};
      6'd29: root_entry = {16'd45242, 11'd369};
      6'd30: root_entry = {16'd45611, 11'd366};
      6'd31: root_entry = {16'd45978, 11'd363};
      6'd32: root_entry = {16'd46342, 11'd719};
      6'd33: root_entry = {16'd47060, 11'd708};
      6'd34: root_entry = {16'd47768, 11'd697};
      6'd35: root_entry = {16'd48465, 11'd687};
      6'd36: root_entry = {16'd49153, 11'd678};
      6'd37: root_entry = {16'd49831, 11'd669};
      6'd38: root_entry = {16'd50499, 11'd660};
      6'd39: root_entry = {16'd51160, 11'd652};
      6'd40: root_entry = {16'd51811, 11'd644};
      6'd41: root_entry = {16'd52455, 11'd636};
      6'd42: root_entry = {16'd53091, 11'd628};
      6'd43: root_entry = {16'd53719, 11'd621};
      6'd44: root_entry = {16'd54340, 11'd614};
      6'd45: root_entry = {16'd54954, 11'd607};
      6'd46: root_entry = {16'd55561, 11'd601};
      6'd47: root_entry = {16'd56162, 11'd594};
      6'd48: root_entry = {16'd56756, 11'd588};
      6'd49: root_entry = {16'd57344, 11'd582};
      6'd50: root_entry = {16'd57927, 11'd576};
      6'd51: root_entry = {16'd58503, 11'd571};
      6'd52: root_entry = {16'd59074, 11'd565};
      6'd53: root_entry = {16'd59639, 11'd560};
      6'd54: root_entry = {16'd60199, 11'd555};
      6'd55: root_entry = {16'd60754, 11'd550};
      6'd56: root_entry = {16'd61304, 11'd545};
      6'd57: root_entry = {16'd61849, 11'd540};
      6'd58: root_entry = {16'd62389, 11'd536};
      6'd59: root_entry = {16'd62924, 11'd531};
      6'd60: root_entry = {16'd63455, 11'd527};
      6'd61: root_entry = {16'd63982, 11'd522};
      6'd62: root_entry = {16'd64504, 11'd518};
      6'd63: root_entry = {16'd65022, 11'd514};
      default: root_entry = 27'd0;
    endcase
  end

  always_comb begin
    case (index_first[4:0])
      5'd0: arc_entry = {16'd41721, 11'd220};
      5'd1: arc_entry = {16'd41942, 11'd227};
      5'd2: arc_entry = {16'd42168, 11'd234};
      5'd3: arc_entry = {16'd42402, 11'd241};
      5'd4: arc_entry = {16'd42643, 11'd249};
      5'd5: arc_entry = {16'd42892, 11'd257};
      5'd6: arc_entry = {16'd43149, 11'd266};
      5'd7: arc_entry = {16'd43415, 11'd275};
      5'd8: arc_entry = {16'd43690, 11'd286};
      5'd9: arc_entry = {16'd43975, 11'd296};
      5'd10: arc_entry = {16'd44272, 11'd308};
      5'd11: arc_entry = {16'd44580, 11'd321};
      5'd12: arc_entry = {16'd44901, 11'd335};
      5'd13: arc_entry = {16'd45236, 11'd350};
      5'd14: arc_entry = {16'd45587, 11'd367};
      5'd15: arc_entry = {16'd45954, 11'd386};
      5'd16: arc_entry = {16'd46341, 11'd0};
      default: arc_entry = 27'd0;
    endcase
  end

  always_comb begin
    case (function_first)
      FUNCTION_LOG: entry = log_entry;
      FUNCTION_ROOT: entry = root_entry;
      default: entry = arc_entry;
    endcase
  end

  // INTERPOLATION
  logic [20:0] step_product;
  logic [15:0] base_second;
  logic [10:0] step_second;
  logic [20:0] offset_second;
  logic [3:0]  half_second;

  assign step_product = entry[10:0] * fraction_first;

  always_ff @(posedge clk) begin
    base_second <= entry[26:11];
    step_second <= step_product[20:10];
    offset_second <= function_first == FUNCTION_LOG ? {16'd0, exponent_first} * LOG3_OF_TWO : 21'd0;
    half_second <= exponent_first[4:1];
  end

  assign result = {5'd0, base_second} + {10'd0, step_second} + offset_second;
  assign result_half = half_second;

endmodule

// One-hot choice among fixed arithmetic right shifts of a word.
module engine_shift #(
  parameter int WIDTH = 30,
  parameter int COUNT = 5,
  parameter int FIRST = 0,       // shift of choice 0, -1 for a left shift by one
  parameter int STRIDE = 2,      // added for each further choice
  parameter int ENTRY = 0        // 1: choice 0 shifts entry instead of value
) (
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] entry,
  input  logic [COUNT-1:0] select,
  output logic [WIDTH-1:0] shifted
);

  // The sign is gated once for each choice and only then spread over the high bits, so that a word's sign bit
  // drives a handful of gates instead of every bit position it fills.
  logic [COUNT-1:0][WIDTH-1:0] choice;

  for (genvar k = 0; k < COUNT; k++) begin : gen_choice
    localparam int AMOUNT = FIRST + STRIDE * k;
    logic [WIDTH-1:0] source;
    logic             extend;

    assign source = (ENTRY != 0 && k == 0) ? entry : value;
    assign extend = select[k] & source[WIDTH-1];

    if (AMOUNT < 0) begin : left
      assign choice[k] = {WIDTH{select[k]}} & {source[WIDTH-2:0], 1'b0};
    end else if (AMOUNT == 0) begin : none
      assign choice[k] = {WIDTH{select[k]}} & source;
    end else begin : right
      assign choice[k] = ({WIDTH{select[k]}} & (source >> AMOUNT)) | ({WIDTH{extend}} & ~({WIDTH{1'b1}} >> AMOUNT));
    end
  end

  always_comb begin
    shifted = '0;
    for (int k = 0; k < COUNT; k++) begin
      shifted = shifted | choice[k];
    end
  end

endmodule

// Three-stage 16 x 18 unsigned multiplier that carries a tag with each product.
module param_multiplier #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic [15:0]          operand_a,
  input  logic [17:0]          operand_b,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [33:0]          product,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // OPERANDS
  logic [15:0]          factor_a;
  logic [17:0]          factor_b;
  logic [TAG_WIDTH-1:0] tag_operands;

  always_ff @(posedge clk) begin
    factor_a <= operand_a;
    factor_b <= operand_b;
    tag_operands <= tag_in;
  end

  // HALF PRODUCTS
  // Splitting the multiplier operand in two nine-bit halves keeps each stage
  // well inside the period at the slow corner.
  logic [24:0]          low_half;
  logic [24:0]          high_half;
  logic [TAG_WIDTH-1:0] tag_halves;

  always_ff @(posedge clk) begin
    low_half <= factor_a * factor_b[8:0];
    high_half <= factor_a * factor_b[17:9];
    tag_halves <= tag_operands;
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= {9'd0, low_half} + {high_half, 9'd0};
    tag_out <= tag_halves;
  end

endmodule

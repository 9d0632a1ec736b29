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
  // Each part below has its own copy of the multiplicand. Synthesis would merge
  // identical copies, hence the keep.
  logic [2:0][15:0]     factor_a;
  logic [17:0]          factor_b;
  logic [TAG_WIDTH-1:0] tag_operands;

  for (genvar part = 0; part < 3; part++) begin : factor_copy
    (* keep *) always_ff @(posedge clk) begin
      factor_a[part] <= operand_a;
    end
  end

  always_ff @(posedge clk) begin
    factor_b <= operand_b;
    tag_operands <= tag_in;
  end

  // PARTIAL PRODUCTS
  // Splitting the multiplier operand in three six-bit parts keeps each stage
  // well inside the period at the slow corner.
  logic [2:0][21:0]     parts;
  logic [TAG_WIDTH-1:0] tag_parts;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      parts[part] <= factor_a[part] * factor_b[6*part +: 6];
    end
    tag_parts <= tag_operands;
  end

  // SUM
  logic [33:0] total;

  engine_sum #(
    .WIDTH (34),
    .TERMS (3)
  ) u_sum (
    .terms      ({{parts[2], 12'd0}, {6'd0, parts[1], 6'd0}, {12'd0, parts[0]}}),
    .carry_in   (1'b0),
    .sum        (total),
    .save_sum   (),
    .save_carry ()
  );

  always_ff @(posedge clk) begin
    product <= total;
    tag_out <= tag_parts;
  end

endmodule

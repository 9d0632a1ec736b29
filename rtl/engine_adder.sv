// Kogge-Stone adder with carry in.
module engine_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carries;

  assign half_sum = a ^ b;
  assign generate_bits[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar position = 0; position < WIDTH; position++) begin : bit_position
      if (position >= (1 << level)) begin : merge
        assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][position - (1 << level)]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position - (1 << level)];
      end else begin : keep
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  assign carries = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carries;

endmodule

// Parallel-prefix adder with carry in, Kogge-Stone, Sklansky or Brent-Kung.
module engine_adder #(
  parameter int WIDTH = 32,
  parameter int FAST = 0          // 2 Kogge-Stone, 1 Sklansky, 0 Brent-Kung
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int SPAN = $clog2(WIDTH);
  localparam int LEVELS = FAST != 0 ? SPAN : 2 * SPAN - 1;

  // Position that a prefix node merges with, or -1 where the level passes it on.
  function automatic int source(int level, int position);
    int stride;
    if (FAST == 2) begin
      return position >= (1 << level) ? position - (1 << level) : -1;
    end
    if (FAST != 0) begin
      if (((position >> level) & 1) == 1) begin
        return ((position >> level) << level) - 1;
      end
      return -1;
    end
    if (level < SPAN) begin
      stride = 1 << (level + 1);
      if (position % stride == stride - 1) begin
        return position - stride / 2;
      end
      return -1;
    end
    stride = 1 << (2 * SPAN - 1 - level);
    if (position >= stride && position % stride == stride / 2 - 1) begin
      return position - stride / 2;
    end
    return -1;
  endfunction

  // The merge nodes are kept so that logic optimization cannot fold the tree back into a carry chain, which it
  // does whenever its own delay estimate looks safe. Positions that a level passes on stay plain wires, since a kept
  // copy of a wire becomes a buffer in the netlist.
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
      localparam int FROM = source(level, position);
      if (FROM >= 0) begin : merge
        (* keep *) logic generate_node;
        (* keep *) logic propagate_node;
        assign generate_node = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][FROM]);
        assign propagate_node = propagate_bits[level][position] & propagate_bits[level][FROM];
        assign generate_bits[level+1][position] = generate_node;
        assign propagate_bits[level+1][position] = propagate_node;
      end else begin : pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  assign carries = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carries;

endmodule

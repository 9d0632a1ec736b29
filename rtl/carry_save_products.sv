// Sum of signed products and one addend, left as a carry-save pair.
module carry_save_products #(
  parameter int WIDTH = 16,         // operand bits
  parameter int COUNT = 2,          // products
  parameter int SUM_WIDTH = 35
) (
  input  logic [COUNT-1:0][WIDTH-1:0] multiplicand,
  input  logic [COUNT-1:0][WIDTH-1:0] multiplier,
  input  logic [SUM_WIDTH-1:0]        addend,
  output logic [SUM_WIDTH-1:0]        save_sum,      // save_sum + save_carry is the total modulo 2^SUM_WIDTH
  output logic [SUM_WIDTH-1:0]        save_carry
);

  localparam int TERMS = COUNT * WIDTH + 2;

  // Every row enters with its sign bit inverted and the last row of each product complemented, so that the sign
  // extensions and the +1 of the complement fold into one constant row.
  localparam logic [SUM_WIDTH-1:0] CORRECTION =
    SUM_WIDTH'(longint'(COUNT) * ((longint'(1) <<< WIDTH) - (longint'(1) <<< (2 * WIDTH - 1))));

  function automatic int operands(int layer);
    int count;
    count = TERMS;
    for (int step = 0; step < layer; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int count;
    int layers;
    count = TERMS;
    layers = 0;
    while (count > 2) begin
      count = count - count / 3;
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  logic [SUM_WIDTH-1:0] level [LAYERS+1][TERMS];

  // PARTIAL PRODUCTS
  for (genvar product = 0; product < COUNT; product++) begin : product_rows
    for (genvar i = 0; i < WIDTH; i++) begin : row
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] adjusted;

      assign partial = multiplicand[product] & {WIDTH{multiplier[product][i]}};

      if (i == WIDTH - 1) begin : last
        assign adjusted = {partial[WIDTH-1], ~partial[WIDTH-2:0]};
      end else begin : other
        assign adjusted = {~partial[WIDTH-1], partial[WIDTH-2:0]};
      end

      assign level[0][WIDTH*product+i] = SUM_WIDTH'(adjusted) << i;
    end
  end

  assign level[0][TERMS-2] = CORRECTION;
  assign level[0][TERMS-1] = addend;

  // CARRY-SAVE LAYERS
  for (genvar layer = 0; layer < LAYERS; layer++) begin : reduce
    localparam int COUNT_IN = operands(layer);
    localparam int GROUPS = COUNT_IN / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [SUM_WIDTH-1:0] first;
      logic [SUM_WIDTH-1:0] second;
      logic [SUM_WIDTH-1:0] third;
      logic [SUM_WIDTH-1:0] majority;
      assign first = level[layer][3*group];
      assign second = level[layer][3*group+1];
      assign third = level[layer][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign level[layer+1][2*group] = first ^ second ^ third;
      assign level[layer+1][2*group+1] = {majority[SUM_WIDTH-2:0], 1'b0};
    end
    for (genvar slot = 3 * GROUPS; slot < TERMS; slot++) begin : forward
      if (slot < COUNT_IN) begin : used
        assign level[layer+1][slot-GROUPS] = level[layer][slot];
      end else begin : unused
        assign level[layer+1][slot-GROUPS] = '0;
      end
    end
    for (genvar slot = TERMS - GROUPS; slot < TERMS; slot++) begin : spare
      assign level[layer+1][slot] = '0;
    end
  end

  assign save_sum = level[LAYERS][0];
  assign save_carry = level[LAYERS][1];

endmodule

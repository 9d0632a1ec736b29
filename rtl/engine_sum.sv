// Multi-operand sum through a carry-save tree and one prefix adder.
module engine_sum #(
  parameter int WIDTH = 32,
  parameter int TERMS = 3,
  parameter int RESOLVE = 1,     // 0 leaves the total in carry-save form only
  parameter int FAST = 0         // prefix structure of the final adder, as in engine_adder
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] save_sum,
  output logic [WIDTH-1:0] save_carry
);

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
  localparam int SLOTS = TERMS < 2 ? 2 : TERMS;

  logic [WIDTH-1:0] level [LAYERS+1][SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : inputs
    if (slot < TERMS) begin : used
      assign level[0][slot] = terms[slot];
    end else begin : unused
      assign level[0][slot] = '0;
    end
  end

  // CARRY-SAVE LAYERS
  for (genvar layer = 0; layer < LAYERS; layer++) begin : reduce
    localparam int COUNT = operands(layer);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;
      assign first = level[layer][3*group];
      assign second = level[layer][3*group+1];
      assign third = level[layer][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign level[layer+1][2*group] = first ^ second ^ third;
      assign level[layer+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar slot = 3 * GROUPS; slot < SLOTS; slot++) begin : forward
      if (slot < COUNT) begin : used
        assign level[layer+1][slot-GROUPS] = level[layer][slot];
      end else begin : unused
        assign level[layer+1][slot-GROUPS] = '0;
      end
    end
    for (genvar slot = SLOTS - GROUPS; slot < SLOTS; slot++) begin : spare
      assign level[layer+1][slot] = '0;
    end
  end

  assign save_sum = level[LAYERS][0];
  assign save_carry = level[LAYERS][1];

  // FINAL ADDER
  if (RESOLVE != 0) begin : resolve
    engine_adder #(.WIDTH(WIDTH), .FAST(FAST)) adder (
      .a(level[LAYERS][0]),
      .b(level[LAYERS][1]),
      .carry_in(carry_in),
      .sum(sum)
    );
  end else begin : unresolved
    assign sum = '0;
  end

endmodule

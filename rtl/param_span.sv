// Radix-4 division of four times the window trace by 49.
module param_span (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [23:0] trace,
  output logic [19:0] span
);

  logic [5:0]  remainder;
  logic [19:0] bits;
  logic [7:0]  partial;
  logic [1:0]  digit;
  logic [7:0]  multiple;

  // DIGIT SELECTION
  assign partial = {remainder, bits[19:18]};

  always_comb begin
    if (partial >= 8'd147) begin
      digit = 2'd3;
      multiple = 8'd147;
    end else if (partial >= 8'd98) begin
      digit = 2'd2;
      multiple = 8'd98;
    end else if (partial >= 8'd49) begin
      digit = 2'd1;
      multiple = 8'd49;
    end else begin
      digit = 2'd0;
      multiple = 8'd0;
    end
  end

  // STEPS
  // The top six bits of the trace start the remainder, which is only correct
  // below 49; every trace that 49 pixels can produce is far under that.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= trace[23:18];
      bits <= {trace[17:0], 2'b00};
    end else if (step) begin
      remainder <= 6'(partial - multiple);
      bits <= {bits[17:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      assert (trace[23:18] < 6'd49);
    end
  end

  assign span = bits;

endmodule

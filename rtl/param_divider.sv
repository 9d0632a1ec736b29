// Restoring divider that develops a 13-bit quotient one bit per step.
module param_divider #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             load,
  input  logic             step,
  input  logic [WIDTH-1:0] dividend_high,
  input  logic [12:0]      dividend_low,
  input  logic [WIDTH-1:0] divisor,
  output logic [12:0]      quotient
);

  logic [WIDTH-1:0] remainder;
  logic [12:0]      bits;
  logic [WIDTH:0]   shifted;
  logic [WIDTH+1:0] trial;
  logic             fits;

  // TRIAL SUBTRACTION
  // The shifted remainder stays below twice the divisor, so one extra bit
  // holds it and a second one shows the borrow.
  assign shifted = {remainder, bits[12]};

  engine_adder #(
    .WIDTH (WIDTH + 2),
    .FAST  (1)
  ) u_trial (
    .a        ({1'b0, shifted}),
    .b        ({2'b11, ~divisor}),
    .carry_in (1'b1),
    .sum      (trial)
  );

  assign fits = !trial[WIDTH+1];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= dividend_high;
      bits <= dividend_low;
    end else if (step) begin
      remainder <= fits ? trial[WIDTH-1:0] : {remainder[WIDTH-2:0], bits[12]};
      bits <= {bits[11:0], fits};
    end
  end

  assign quotient = bits;

endmodule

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

  localparam int LOW = WIDTH / 2;

  logic [WIDTH-1:0] remainder;
  logic [12:0]      bits;
  logic [WIDTH:0]   shifted;
  logic [LOW:0]     low_trial;
  logic [WIDTH-LOW+1:0] high_trial;
  logic [WIDTH-LOW+1:0] high_trial_borrow;
  logic [WIDTH+1:0] trial;
  logic             fits;

  // TRIAL SUBTRACTION
  // The shifted remainder stays below twice the divisor, so one extra bit
  // holds it and a second one shows the borrow. The upper half is formed for
  // both borrows from the lower half, which halves the carry chain.
  assign shifted = {remainder, bits[12]};
  assign low_trial = {1'b0, shifted[LOW-1:0]} - {1'b0, divisor[LOW-1:0]};
  assign high_trial = {1'b0, shifted[WIDTH:LOW]} - {2'b00, divisor[WIDTH-1:LOW]};
  assign high_trial_borrow = {1'b0, shifted[WIDTH:LOW]} + {2'b11, ~divisor[WIDTH-1:LOW]};
  assign trial = {low_trial[LOW] ? high_trial_borrow : high_trial, low_trial[LOW-1:0]};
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

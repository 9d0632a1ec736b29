// Scan clock gate that is forced open from the start of the activity window when +open_clock_gates is given.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;
  logic forced_open = 1'b0;
  real from_ns;

  initial begin
    if ($test$plusargs("open_clock_gates") && $value$plusargs("from_ns=%f", from_ns)) begin
      #(from_ns);
      forced_open = 1'b1;
    end
  end

  always_latch if (!CLK) enable = GATE | SCE | forced_open;

  assign GCLK = CLK & enable;

endmodule

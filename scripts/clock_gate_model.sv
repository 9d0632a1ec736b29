// Function of the kit's scan clock gate, which Liberty gives only as a state table.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

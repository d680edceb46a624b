// Clock gate cell for the lane equivalence.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The latch is left out, because the proof compares the gated clocks of both lanes as nets
  assign GCLK = CLK && (GATE || SCE);

endmodule

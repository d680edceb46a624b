// Clock gate cell for formal runs, a latch open while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open <= GATE || SCE;
    end
  end

  assign GCLK = CLK && open;

endmodule

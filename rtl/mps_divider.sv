// Restoring unsigned divider producing one quotient bit per step.
module mps_divider #(
  parameter int DIVIDEND_BITS = 27,
  parameter int DIVISOR_BITS  = 17,
  parameter int QUOTIENT_BITS = 10
) (
  input  logic                     clk,
  input  logic                     load,
  input  logic                     step,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0] quotient,
  input  logic                     scan_en
);

  localparam int HIGH_BITS = DIVIDEND_BITS - QUOTIENT_BITS;

  logic [DIVISOR_BITS-1:0]  remainder;
  logic [DIVISOR_BITS-1:0]  divisor_q;
  logic [QUOTIENT_BITS-1:0] shifter;
  logic [DIVISOR_BITS:0]    partial;
  logic [DIVISOR_BITS:0]    trial;

  // Caller guarantees dividend < divisor << QUOTIENT_BITS and a nonzero divisor,
  // so the high part already lies below the divisor and QUOTIENT_BITS steps suffice.
  assign partial = {remainder, shifter[QUOTIENT_BITS-1]};
  assign trial = partial - {1'b0, divisor_q};

  // CLOCK GATE
  logic divider_clk;

  mps_clock_gate u_gate_divider (
    .clk         (clk),
    .enable      (load || step),
    .test_enable (scan_en),
    .gclk        (divider_clk)
  );

  // STEPS
  always_ff @(posedge divider_clk) begin
    if (load) begin
      remainder <= DIVISOR_BITS'(dividend[DIVIDEND_BITS-1 -: HIGH_BITS]);
      shifter <= dividend[QUOTIENT_BITS-1:0];
      divisor_q <= divisor;
    end else begin
      if (!trial[DIVISOR_BITS]) begin
        remainder <= trial[DIVISOR_BITS-1:0];
      end else begin
        remainder <= partial[DIVISOR_BITS-1:0];
      end
      shifter <= {shifter[QUOTIENT_BITS-2:0], ~trial[DIVISOR_BITS]};
    end
  end

  assign quotient = shifter;

endmodule

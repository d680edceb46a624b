// Fixed-point log2 with the six bits below the leading one as fraction.
module mps_log2 #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)+5:0] log_value
);

  localparam int EXP_BITS = $clog2(WIDTH);

  logic [EXP_BITS-1:0] exponent;
  logic [5:0]          fraction;

  // LEADING ONE
  always_comb begin
    exponent = '0;
    for (int b = 1; b < WIDTH; b++) begin
      if (value[b]) begin
        exponent = EXP_BITS'(b);
      end
    end
  end

  // FRACTION
  assign fraction = 6'({value, 6'b000000} >> exponent);
  assign log_value = {exponent, fraction};

endmodule

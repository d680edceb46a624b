// Old and new CORDIC unit side by side on the same inputs, for the CORDIC equivalence.
module cordic_pair (
  input  logic        clk,
  input  logic [16:0] load,
  input  logic [27:0] in_i,
  input  logic [27:0] in_q,
  input  logic        scan_en,
  output logic [28:0] reference_mag,
  output logic [15:0] reference_phase,
  output logic [28:0] unit_mag,
  output logic [15:0] unit_phase
);

  mps_cordic_vec_reference u_reference (
    .clk     (clk),
    .load    (load),
    .in_i    (in_i),
    .in_q    (in_q),
    .mag     (reference_mag),
    .phase   (reference_phase),
    .scan_en (scan_en)
  );

  mps_cordic_vec u_unit (
    .clk     (clk),
    .load    (load),
    .in_i    (in_i),
    .in_q    (in_q),
    .mag     (unit_mag),
    .phase   (unit_phase),
    .scan_en (scan_en)
  );

endmodule

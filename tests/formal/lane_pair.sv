// Old and new mixer lane side by side on the same inputs, for the lane equivalence.
module lane_pair (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic [47:0] ref_row,
  input  logic        restart,
  input  logic        load_reference,
  input  logic        load_tree,
  input  logic        load_accumulator,
  input  logic        scan_en,
  output logic [27:0] reference_i,
  output logic [27:0] reference_q,
  output logic [27:0] lane_i,
  output logic [27:0] lane_q
);

  mps_mixer_lane_reference u_reference (
    .clk              (clk),
    .sample           (sample),
    .ref_row          (ref_row),
    .restart          (restart),
    .load_reference   (load_reference),
    .load_tree        (load_tree),
    .load_accumulator (load_accumulator),
    .acc_i            (reference_i),
    .acc_q            (reference_q),
    .scan_en          (scan_en)
  );

  mps_mixer_lane u_lane (
    .clk              (clk),
    .sample           (sample),
    .ref_row          (ref_row),
    .restart          (restart),
    .load_reference   (load_reference),
    .load_tree        (load_tree),
    .load_accumulator (load_accumulator),
    .acc_i            (lane_i),
    .acc_q            (lane_q),
    .scan_en          (scan_en)
  );

endmodule

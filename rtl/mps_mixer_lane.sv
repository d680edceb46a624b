// Mixer lane: one pen's four 12x12 products and its I and Q accumulators.
module mps_mixer_lane (
  input  logic        clk,
  input  logic [23:0] sample,     // M3 sample register, {odd, even}
  input  logic [47:0] ref_row,    // table edge registers, pen row
  input  logic        restart,    // M3: the word starts a sub-window or is empty
  input  logic        load_reference,
  input  logic        load_tree,
  input  logic        load_accumulator,
  output logic [27:0] acc_i,
  output logic [27:0] acc_q,
  input  logic        scan_en
);

  // Each product a*b is summed as Baugh-Wooley rows without their correction
  // constant, which leaves every row non-negative and adds 2^23 - 2^12 to the
  // product. Two products give a bias of 2^24 - 2^13 per word, and the total
  // stays below 2^25, so the 25-bit tree is exact. A sub-window starts from
  // minus eight biases (mod 2^28) instead of zero, which cancels them.
  localparam int TREE_BITS = 25;
  localparam logic [27:0] RESTART_VALUE = 28'h801_0000;

  // STAGE CLOCKS
  // Each stage clocks only while its word is valid, so the registers keep
  // the last valid word between windows.
  logic reference_clk;
  logic tree_clk;
  logic accumulator_clk;

  mps_clock_gate u_gate_reference (
    .clk         (clk),
    .enable      (load_reference),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  mps_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (load_tree),
    .test_enable (scan_en),
    .gclk        (tree_clk)
  );

  mps_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (load_accumulator),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  // M3 LANE REFERENCE REGISTER
  logic [47:0] ref_q;

  always_ff @(posedge reference_clk) begin
    ref_q <= ref_row;
  end

  // PARTIAL PRODUCTS
  function automatic logic [TREE_BITS-1:0] partial_row(
    input logic [11:0] a,
    input logic        b_bit,
    input int          j
  );
    logic [TREE_BITS-1:0] row;
    row = '0;
    for (int i = 0; i < 12; i++) begin
      row[i+j] = (a[i] & b_bit) ^ ((i == 11) != (j == 11));
    end
    return row;
  endfunction

  logic [11:0] sample_even;
  logic [11:0] sample_odd;
  logic [11:0] cos_even;
  logic [11:0] sin_even;
  logic [11:0] cos_odd;
  logic [11:0] sin_odd;

  assign sample_even = sample[11:0];
  assign sample_odd = sample[23:12];
  assign cos_even = ref_q[11:0];
  assign sin_even = ref_q[23:12];
  assign cos_odd = ref_q[35:24];
  assign sin_odd = ref_q[47:36];

  logic [24*TREE_BITS-1:0] rows_i;
  logic [24*TREE_BITS-1:0] rows_q;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      rows_i[j*TREE_BITS +: TREE_BITS] = partial_row(sample_even, cos_even[j], j);
      rows_i[(12+j)*TREE_BITS +: TREE_BITS] = partial_row(sample_odd, cos_odd[j], j);
      rows_q[j*TREE_BITS +: TREE_BITS] = partial_row(sample_even, sin_even[j], j);
      rows_q[(12+j)*TREE_BITS +: TREE_BITS] = partial_row(sample_odd, sin_odd[j], j);
    end
  end

  // M4 CARRY-SAVE TREES
  logic [TREE_BITS-1:0] tree_sum_i;
  logic [TREE_BITS-1:2] tree_carry_i;
  logic [TREE_BITS-1:0] tree_sum_q;
  logic [TREE_BITS-1:2] tree_carry_q;

  mps_csa_tree #(.ROWS(24), .WIDTH(TREE_BITS)) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  mps_csa_tree #(.ROWS(24), .WIDTH(TREE_BITS)) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  logic [TREE_BITS-1:0] sum_i;
  logic [TREE_BITS-1:2] carry_i;
  logic [TREE_BITS-1:0] sum_q;
  logic [TREE_BITS-1:2] carry_q;
  logic                 restart_q;

  always_ff @(posedge tree_clk) begin
    sum_i <= tree_sum_i;
    carry_i <= tree_carry_i;
    sum_q <= tree_sum_q;
    carry_q <= tree_carry_q;
    restart_q <= restart;
  end

  // M5 ACCUMULATE
  // The accumulators are kept in carry-save form, so the loop holds two 3:2
  // rows and no carry chain. Their one adder sits on the lane outputs, which
  // the holding bank reads only at a sub-window end.
  function automatic logic [27:0] carry_row(
    input logic [26:0] a,
    input logic [26:0] b,
    input logic [26:0] c
  );
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  logic [27:0] acc_sum_i;
  logic [27:0] acc_carry_i;
  logic [27:0] acc_sum_q;
  logic [27:0] acc_carry_q;
  logic [27:0] base_sum_i;
  logic [27:0] base_carry_i;
  logic [27:0] base_sum_q;
  logic [27:0] base_carry_q;
  logic [27:0] wide_sum_i;
  logic [27:0] wide_carry_i;
  logic [27:0] wide_sum_q;
  logic [27:0] wide_carry_q;
  logic [27:0] half_sum_i;
  logic [27:0] half_carry_i;
  logic [27:0] half_sum_q;
  logic [27:0] half_carry_q;

  assign base_sum_i = restart_q ? RESTART_VALUE : acc_sum_i;
  assign base_carry_i = restart_q ? '0 : acc_carry_i;
  assign base_sum_q = restart_q ? RESTART_VALUE : acc_sum_q;
  assign base_carry_q = restart_q ? '0 : acc_carry_q;
  assign wide_sum_i = {3'b000, sum_i};
  assign wide_carry_i = {3'b000, carry_i, 2'b00};
  assign wide_sum_q = {3'b000, sum_q};
  assign wide_carry_q = {3'b000, carry_q, 2'b00};

  // 4:2 compression
  assign half_sum_i = wide_sum_i ^ wide_carry_i ^ base_sum_i;
  assign half_carry_i = carry_row(wide_sum_i[26:0], wide_carry_i[26:0], base_sum_i[26:0]);
  assign half_sum_q = wide_sum_q ^ wide_carry_q ^ base_sum_q;
  assign half_carry_q = carry_row(wide_sum_q[26:0], wide_carry_q[26:0], base_sum_q[26:0]);

  always_ff @(posedge accumulator_clk) begin
    acc_sum_i <= half_sum_i ^ half_carry_i ^ base_carry_i;
    acc_carry_i <= carry_row(half_sum_i[26:0], half_carry_i[26:0], base_carry_i[26:0]);
    acc_sum_q <= half_sum_q ^ half_carry_q ^ base_carry_q;
    acc_carry_q <= carry_row(half_sum_q[26:0], half_carry_q[26:0], base_carry_q[26:0]);
  end

  // OUTPUT ADD
  assign acc_i = acc_sum_i + acc_carry_i;
  assign acc_q = acc_sum_q + acc_carry_q;

endmodule

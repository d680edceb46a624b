// Pipelined CORDIC vectoring unit giving magnitude and phase of one (I, Q) pair.
module mps_cordic_vec #(
  localparam int ITERATIONS = 16
) (
  input  logic                clk,
  input  logic [ITERATIONS:0] load,       // stage k takes a new pair, k = ITERATIONS for the result
  input  logic [27:0]         in_i,
  input  logic [27:0]         in_q,
  output logic [28:0]         mag,
  output logic [15:0]         phase,
  input  logic                scan_en
);

  // The magnitude stays below 2^29 (gain 1.65 times sqrt(2) times 2^27), so
  // 30-bit x and y registers give the same results as 32-bit ones.
  localparam int XY_BITS = 30;

  localparam logic [15:0] ATAN_STEP [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // The x and y adders ripple, which took 6.2 ns at the slow corner. Each half
  // of a carry-select add ripples on its own, and the low half's carry picks
  // one of two upper sums, so the depth is about halved.
  localparam int LOW_BITS = XY_BITS / 2;
  localparam int HIGH_BITS = XY_BITS - LOW_BITS;

  function automatic logic [XY_BITS-1:0] select_add(
    input logic [XY_BITS-1:0] a,
    input logic [XY_BITS-1:0] b,
    input logic               carry_in
  );
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LOW_BITS+1:0]  low;          // bit 0 only carries in
    logic [HIGH_BITS-1:0] high_plain;
    logic [HIGH_BITS:0]   high_carry;   // bit 0 only carries in
    /* verilator lint_on UNUSEDSIGNAL */
    low = {1'b0, a[LOW_BITS-1:0], 1'b1} + {1'b0, b[LOW_BITS-1:0], carry_in};
    high_plain = a[XY_BITS-1:LOW_BITS] + b[XY_BITS-1:LOW_BITS];
    high_carry = {a[XY_BITS-1:LOW_BITS], 1'b1} + {b[XY_BITS-1:LOW_BITS], 1'b1};
    return {low[LOW_BITS+1] ? high_carry[HIGH_BITS:1] : high_plain, low[LOW_BITS:1]};
  endfunction

  logic signed [XY_BITS-1:0] x [ITERATIONS];
  logic signed [XY_BITS-1:0] y [ITERATIONS];
  logic        [15:0]        z [ITERATIONS];

  logic signed [XY_BITS-1:0] start_i;
  logic signed [XY_BITS-1:0] start_q;

  assign start_i = XY_BITS'($signed(in_i));
  assign start_q = XY_BITS'($signed(in_q));

  // PRE-ROTATION
  logic                      start_clk;
  logic signed [XY_BITS-1:0] start_x;
  logic signed [XY_BITS-1:0] start_y;
  logic        [15:0]        start_z;

  mps_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (in_i[27]) begin
      start_x <= -start_i;
      start_y <= -start_q;
      start_z <= 16'h8000;
    end else begin
      start_x <= start_i;
      start_y <= start_q;
      start_z <= 16'h0000;
    end
  end

  assign x[0] = start_x;
  assign y[0] = start_y;
  assign z[0] = start_z;

  // ITERATIONS 0 TO 14
  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_iter
    logic                      stage_clk;
    logic signed [XY_BITS-1:0] stage_x;
    logic signed [XY_BITS-1:0] stage_y;
    logic        [15:0]        stage_z;
    logic                      y_negative;
    logic        [XY_BITS-1:0] x_shifted;
    logic        [XY_BITS-1:0] y_shifted;

    assign y_negative = y[i][XY_BITS-1];
    assign x_shifted = x[i] >>> i;
    assign y_shifted = y[i] >>> i;

    mps_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (load[i+1]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    // Subtraction adds the inverted operand and a carry
    always_ff @(posedge stage_clk) begin
      stage_x <= select_add(x[i], y_negative ? ~y_shifted : y_shifted, y_negative);
      stage_y <= select_add(y[i], y_negative ? x_shifted : ~x_shifted, !y_negative);
      stage_z <= y_negative ? z[i] - ATAN_STEP[i] : z[i] + ATAN_STEP[i];
    end

    assign x[i+1] = stage_x;
    assign y[i+1] = stage_y;
    assign z[i+1] = stage_z;
  end

  // LAST ITERATION
  localparam int LAST = ITERATIONS - 1;

  logic                 result_clk;
  logic                 last_negative;
  logic [XY_BITS-1:0]   last_shifted;

  assign last_negative = y[LAST][XY_BITS-1];
  assign last_shifted = y[LAST] >>> LAST;

  mps_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (load[ITERATIONS]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    mag <= 29'(select_add(x[LAST], last_negative ? ~last_shifted : last_shifted, last_negative));
    phase <= last_negative ? z[LAST] - ATAN_STEP[LAST] : z[LAST] + ATAN_STEP[LAST];
  end

endmodule

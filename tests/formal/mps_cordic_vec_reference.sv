// CORDIC vectoring unit with ripple adders, as before the carry-select adders, for the CORDIC equivalence.
module mps_cordic_vec_reference #(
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

    mps_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (load[i+1]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (y[i] < 0) begin
        stage_x <= x[i] - (y[i] >>> i);
        stage_y <= y[i] + (x[i] >>> i);
        stage_z <= z[i] - ATAN_STEP[i];
      end else begin
        stage_x <= x[i] + (y[i] >>> i);
        stage_y <= y[i] - (x[i] >>> i);
        stage_z <= z[i] + ATAN_STEP[i];
      end
    end

    assign x[i+1] = stage_x;
    assign y[i+1] = stage_y;
    assign z[i+1] = stage_z;
  end

  // LAST ITERATION
  localparam int LAST = ITERATIONS - 1;

  logic result_clk;

  mps_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (load[ITERATIONS]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    mag <= 29'((y[LAST] < 0) ? x[LAST] - (y[LAST] >>> LAST) : x[LAST] + (y[LAST] >>> LAST));
    phase <= (y[LAST] < 0) ? z[LAST] - ATAN_STEP[LAST] : z[LAST] + ATAN_STEP[LAST];
  end

endmodule

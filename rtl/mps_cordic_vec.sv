// Pipelined CORDIC vectoring unit giving magnitude and phase of one (I, Q) pair.
module mps_cordic_vec (
  input  logic        clk,
  input  logic [27:0] in_i,
  input  logic [27:0] in_q,
  output logic [28:0] mag,
  output logic [15:0] phase
);

  localparam int ITERATIONS = 16;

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
  always_ff @(posedge clk) begin
    if (in_i[27]) begin
      x[0] <= -start_i;
      y[0] <= -start_q;
      z[0] <= 16'h8000;
    end else begin
      x[0] <= start_i;
      y[0] <= start_q;
      z[0] <= 16'h0000;
    end
  end

  // ITERATIONS 0 TO 14
  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_iter
    always_ff @(posedge clk) begin
      if (y[i] < 0) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - ATAN_STEP[i];
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + ATAN_STEP[i];
      end
    end
  end

  // LAST ITERATION
  localparam int LAST = ITERATIONS - 1;

  always_ff @(posedge clk) begin
    mag <= 29'((y[LAST] < 0) ? x[LAST] - (y[LAST] >>> LAST) : x[LAST] + (y[LAST] >>> LAST));
    phase <= (y[LAST] < 0) ? z[LAST] - ATAN_STEP[LAST] : z[LAST] + ATAN_STEP[LAST];
  end

endmodule

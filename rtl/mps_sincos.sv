// Pipelined rotation CORDIC giving the cosine and sine of a 24-bit phase.
module mps_sincos (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:6] theta,      // phase bits below 6 do not reach the result
  output logic        out_valid,
  output logic [11:0] cos_out,
  output logic [11:0] sin_out,
  input  logic        scan_en
);

  localparam int ITERATIONS = 14;
  localparam int LATENCY = ITERATIONS + 1;

  localparam logic signed [17:0] ANGLE_STEP [ITERATIONS] = '{
    18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188, 18'sd2604, 18'sd1303, 18'sd652,
    18'sd326, 18'sd163, 18'sd81, 18'sd41, 18'sd20, 18'sd10, 18'sd5
  };

  // Pre-scaled by the inverse CORDIC gain, so that x ends near 2^15
  localparam logic signed [17:0] START_X = 18'sd19898;

  // STAGE CLOCK
  // The stages load while an angle is anywhere in the pipeline and hold
  // between fills. A held stage is never read, because out_valid is low
  // until a new angle has passed every stage. The gate is open during the
  // reset too, so that valid is cleared at a clock edge in simulation.
  logic [LATENCY-1:0] valid;
  logic               stage_clk;

  mps_clock_gate u_gate_stages (
    .clk         (clk),
    .enable      (in_valid || valid != '0 || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // ITERATION 0
  // The residual is never negative, so the first step always turns up and
  // leaves x = y = START_X. It is folded into the start values.
  logic signed [17:0] start_angle;

  assign start_angle = $signed({2'b00, theta[21:6]}) - ANGLE_STEP[0];

  // ITERATIONS 1 TO 13
  logic signed [17:0] x [1:ITERATIONS-1];
  logic signed [17:0] y [1:ITERATIONS-1];
  logic signed [17:0] z [1:ITERATIONS-2];
  logic        [1:0]  quadrant [1:ITERATIONS-1];

  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iter
    logic signed [17:0] x_prev;
    logic signed [17:0] y_prev;
    logic        [1:0]  quadrant_prev;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] z_prev;         // the last iteration reads only the sign
    /* verilator lint_on UNUSEDSIGNAL */

    if (i == 1) begin : g_start
      assign x_prev = START_X;
      assign y_prev = START_X;
      assign z_prev = start_angle;
      assign quadrant_prev = theta[23:22];
    end else begin : g_chain
      assign x_prev = x[i-1];
      assign y_prev = y[i-1];
      assign z_prev = z[i-1];
      assign quadrant_prev = quadrant[i-1];
    end

    always_ff @(posedge stage_clk) begin
      quadrant[i] <= quadrant_prev;
      if (!z_prev[17]) begin
        x[i] <= x_prev - (y_prev >>> i);
        y[i] <= y_prev + (x_prev >>> i);
      end else begin
        x[i] <= x_prev + (y_prev >>> i);
        y[i] <= y_prev - (x_prev >>> i);
      end
    end

    if (i < ITERATIONS - 1) begin : g_angle
      always_ff @(posedge stage_clk) begin
        z[i] <= z_prev[17] ? z_prev + ANGLE_STEP[i] : z_prev - ANGLE_STEP[i];
      end
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic signed [11:0] round_sat(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(value) + 19'sd8) >>> 4;
    if (rounded > 19'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -19'sd2047) begin
      return -12'sd2047;
    end
    return rounded[11:0];
  endfunction

  logic signed [11:0] cos_first;
  logic signed [11:0] sin_first;
  logic        [1:0]  quadrant_last;

  always_ff @(posedge stage_clk) begin
    cos_first <= round_sat(x[ITERATIONS-1]);
    sin_first <= round_sat(y[ITERATIONS-1]);
    quadrant_last <= quadrant[ITERATIONS-1];
  end

  // QUADRANT
  always_ff @(posedge stage_clk) begin
    case (quadrant_last)
      2'd0: begin
        cos_out <= cos_first;
        sin_out <= sin_first;
      end
      2'd1: begin
        cos_out <= -sin_first;
        sin_out <= cos_first;
      end
      2'd2: begin
        cos_out <= -cos_first;
        sin_out <= -sin_first;
      end
      default: begin
        cos_out <= sin_first;
        sin_out <= -cos_first;
      end
    endcase
  end

  // VALID
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

endmodule

// Frequency steering, coil-profile fits, pressure and pen reports of each burst.
module mps_tracker #(
  parameter int N_PENS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,    // synchronous, feeds the u_coef port

  // CONTROL LEVELS
  input  logic                 track,
  input  logic [N_PENS-1:0]    pen_enable,
  input  logic [15:0]          threshold,

  // BURSTS AND FILLS
  input  logic                 burst_start,
  input  logic                 burst_bank,
  input  logic                 fill_start,
  input  logic                 fill_bank,

  // STORE WORDS
  input  logic                 est_wr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           est_wr_pen,        // bit 3 unused below 9 pens
  input  logic [4:0]           est_wr_channel,
  input  logic [31:0]          est_wr_data,       // decay field unused
  /* verilator lint_on UNUSEDSIGNAL */

  // FREQUENCY REGISTERS
  input  logic                 ring_freq_wr,
  input  logic [3:0]           ring_freq_pen,
  input  logic [23:0]          ring_freq_data,
  output logic [N_PENS*24-1:0] pen_freq,

  // COEFFICIENT TABLE
  output logic                 coef_req,
  output logic [7:0]           coef_addr,
  input  logic                 coef_grant,
  input  logic                 coef_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          coef_rdata,        // bits 63:29 unused
  /* verilator lint_on UNUSEDSIGNAL */

  // FREQUENCY WORDS
  output logic                 freq_valid,
  output logic [3:0]           freq_pen,
  output logic [23:0]          freq_word,
  output logic                 freq_out_done,

  // REPORTS
  output logic                 report_valid,
  output logic [63:0]          report_data,
  input  logic                 report_ready,
  output logic                 report_dropped,
  output logic                 busy,
  input  logic                 scan_en
);

  localparam int PEN_BITS = $clog2(N_PENS);
  localparam int LAST_PEN = N_PENS - 1;
  localparam int SLOPE_STEPS = 10;
  localparam int FIT_STEPS = 12;
  localparam int PRODUCT_STEPS = 16;

  function automatic logic [PEN_BITS-1:0] lowest_pen(input logic [N_PENS-1:0] mask);
    lowest_pen = '0;
    for (int p = N_PENS - 1; p >= 0; p--) begin
      if (mask[p]) begin
        lowest_pen = PEN_BITS'(p);
      end
    end
  endfunction

  function automatic logic [3:0] pen_count(input logic [N_PENS-1:0] mask);
    pen_count = '0;
    for (int p = 0; p < N_PENS; p++) begin
      pen_count = pen_count + 4'(mask[p]);
    end
  endfunction

  // BURST COUNT AND BANK
  logic [7:0] burst_count;
  logic       current_bank;
  logic       tracking;
  logic       reports_finished;

  logic       burst_clk;

  // Gates in front of registers with an asynchronous reset also open during
  // the reset, because a simulator that starts with the reset already low
  // applies it only at a clock edge
  mps_clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (burst_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
      current_bank <= 1'b0;
    end else begin
      burst_count <= burst_count + 1'b1;
      current_bank <= burst_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (burst_start) begin
      tracking <= 1'b1;
    end else if (reports_finished) begin
      tracking <= 1'b0;
    end
  end

  assign busy = tracking;

  // STORE-WORD INPUT STAGE
  logic                in_valid;
  logic [PEN_BITS-1:0] in_pen;
  logic [4:0]          in_channel;
  logic [11:0]         in_amp;
  logic signed [9:0]   in_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= est_wr_valid;
    end
  end

  logic                input_clk;

  mps_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (est_wr_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_pen <= PEN_BITS'(est_wr_pen);
    in_channel <= est_wr_channel;
    in_amp <= est_wr_data[31:20];
    in_slope <= est_wr_data[9:0];
  end

  // COIL GAIN
  logic [15:0] gain;
  logic        gain_wanted;
  logic [4:0]  gain_row;
  logic        gain_load;
  logic        gain_rvalid;
  logic        gain_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_wanted <= 1'b0;
      gain_row <= '0;
    end else if (burst_start) begin
      gain_wanted <= 1'b1;
      gain_row <= '0;
    end else if (in_valid && in_pen == PEN_BITS'(LAST_PEN) && in_channel != 5'd31) begin
      gain_wanted <= 1'b1;
      gain_row <= in_channel + 1'b1;
    end else if (gain_load) begin
      gain_wanted <= 1'b0;
    end
  end

  logic        gain_clk;

  mps_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (gain_rvalid),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= coef_rdata[15:0];
  end

  // PRODUCT STAGE
  logic                mul_valid;
  logic [PEN_BITS-1:0] mul_pen;
  logic [4:0]          mul_channel;
  logic [11:0]         mul_amp;
  logic signed [21:0]  mul_moment;
  logic [19:0]         mul_corrected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]         gain_product;      // bits 7:0 dropped by the >> 8
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_product = in_amp * gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= in_valid;
    end
  end

  logic                product_clk;

  mps_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    mul_pen <= in_pen;
    mul_channel <= in_channel;
    mul_amp <= in_amp;
    mul_moment <= $signed({1'b0, in_amp}) * in_slope;
    mul_corrected <= gain_product[27:8];
  end

  // CHANNEL WEIGHT STAGE
  logic                wt_valid;
  logic [PEN_BITS-1:0] wt_pen;
  logic [4:0]          wt_channel;
  logic [11:0]         wt_amp;
  logic signed [21:0]  wt_moment;
  logic [19:0]         wt_corrected;
  logic [23:0]         wt_weighted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= mul_valid;
    end
  end

  logic                weight_clk;

  mps_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    wt_pen <= mul_pen;
    wt_channel <= mul_channel;
    wt_amp <= mul_amp;
    wt_moment <= mul_moment;
    wt_corrected <= mul_corrected;
    wt_weighted <= mul_corrected * mul_channel[3:0];
  end

  // PER-PEN SUMS
  logic [16:0]        sum_amp [N_PENS];
  logic signed [26:0] sum_moment [N_PENS];
  logic [26:0]        sum_x_weighted [N_PENS];
  logic [23:0]        sum_x_corrected [N_PENS];
  logic [26:0]        sum_y_weighted [N_PENS];
  logic [23:0]        sum_y_corrected [N_PENS];
  logic [11:0]        peak [N_PENS];

  logic               first_channel;
  logic               first_of_half;
  logic               upper_half;
  logic [16:0]        next_amp;
  logic signed [26:0] next_moment;
  logic [26:0]        next_weighted;
  logic [23:0]        next_corrected;
  logic [11:0]        next_peak;

  // Channels 0 to 15 feed the X sums and 16 to 31 the Y sums, through one pair of adders
  always_comb begin
    first_channel = (wt_channel == 5'd0);
    first_of_half = (wt_channel[3:0] == 4'd0);
    upper_half = wt_channel[4];
    next_amp = (first_channel ? 17'd0 : sum_amp[wt_pen]) + 17'(wt_amp);
    next_moment = (first_channel ? 27'sd0 : sum_moment[wt_pen]) + 27'(wt_moment);
    if (first_of_half) begin
      next_weighted = 27'(wt_weighted);
      next_corrected = 24'(wt_corrected);
    end else if (upper_half) begin
      next_weighted = sum_y_weighted[wt_pen] + 27'(wt_weighted);
      next_corrected = sum_y_corrected[wt_pen] + 24'(wt_corrected);
    end else begin
      next_weighted = sum_x_weighted[wt_pen] + 27'(wt_weighted);
      next_corrected = sum_x_corrected[wt_pen] + 24'(wt_corrected);
    end
    next_peak = (first_channel || wt_amp > peak[wt_pen]) ? wt_amp : peak[wt_pen];
  end

  // Each pen has three banks: amplitude, moment and peak for every channel, and the X and Y sums for
  // their own half of the channels
  for (genvar p = 0; p < N_PENS; p++) begin : g_sum
    logic               pen_word;
    logic               amplitude_clk;
    logic               x_sum_clk;
    logic               y_sum_clk;
    logic [16:0]        amplitude_total;
    logic signed [26:0] moment_total;
    logic [11:0]        peak_amplitude;
    logic [26:0]        x_weighted;
    logic [23:0]        x_corrected;
    logic [26:0]        y_weighted;
    logic [23:0]        y_corrected;

    assign pen_word = wt_valid && wt_pen == PEN_BITS'(p);

    mps_clock_gate u_gate_amplitude (
      .clk         (clk),
      .enable      (pen_word),
      .test_enable (scan_en),
      .gclk        (amplitude_clk)
    );

    mps_clock_gate u_gate_x_sum (
      .clk         (clk),
      .enable      (pen_word && !upper_half),
      .test_enable (scan_en),
      .gclk        (x_sum_clk)
    );

    mps_clock_gate u_gate_y_sum (
      .clk         (clk),
      .enable      (pen_word && upper_half),
      .test_enable (scan_en),
      .gclk        (y_sum_clk)
    );

    always_ff @(posedge amplitude_clk) begin
      amplitude_total <= next_amp;
      moment_total <= next_moment;
      peak_amplitude <= next_peak;
    end

    always_ff @(posedge x_sum_clk) begin
      x_weighted <= next_weighted;
      x_corrected <= next_corrected;
    end

    always_ff @(posedge y_sum_clk) begin
      y_weighted <= next_weighted;
      y_corrected <= next_corrected;
    end

    assign sum_amp[p] = amplitude_total;
    assign sum_moment[p] = moment_total;
    assign peak[p] = peak_amplitude;
    assign sum_x_weighted[p] = x_weighted;
    assign sum_x_corrected[p] = x_corrected;
    assign sum_y_weighted[p] = y_weighted;
    assign sum_y_corrected[p] = y_corrected;
  end

  // FREQUENCY PHASE CONTROL
  typedef enum logic [2:0] {
    F_IDLE,
    F_LOAD,
    F_DIVIDE,
    F_UPDATE,
    F_EMIT
  } freq_state_t;

  freq_state_t       freq_state;
  logic [3:0]        slope_steps_left;
  logic [N_PENS-1:0] freq_pending;
  logic [N_PENS-1:0] report_enable;
  logic [3:0]        report_total;
  logic              last_word_summed;
  logic              reports_start;

  assign last_word_summed = wt_valid && wt_channel == 5'd31 && wt_pen == PEN_BITS'(LAST_PEN);
  assign reports_start = (freq_state == F_EMIT) && (freq_pending == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_state <= F_IDLE;
      slope_steps_left <= '0;
      freq_valid <= 1'b0;
      freq_out_done <= 1'b0;
    end else begin
      freq_valid <= 1'b0;
      freq_out_done <= 1'b0;
      case (freq_state)
        F_IDLE: begin
          if (last_word_summed) begin
            freq_state <= F_LOAD;
          end
        end
        F_LOAD: begin
          slope_steps_left <= 4'(SLOPE_STEPS);
          freq_state <= F_DIVIDE;
        end
        F_DIVIDE: begin
          slope_steps_left <= slope_steps_left - 1'b1;
          if (slope_steps_left == 4'd1) begin
            freq_state <= F_UPDATE;
          end
        end
        F_UPDATE: begin
          freq_state <= F_EMIT;
        end
        default: begin
          if (freq_pending != '0) begin
            freq_valid <= 1'b1;
          end else begin
            freq_out_done <= 1'b1;
            freq_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // PEN MASKS AND FREQUENCY WORDS
  logic pen_mask_clk;
  logic freq_word_clk;

  mps_clock_gate u_gate_pen_mask (
    .clk         (clk),
    .enable      (freq_state == F_UPDATE || freq_state == F_EMIT || !rst_n),
    .test_enable (scan_en),
    .gclk        (pen_mask_clk)
  );

  mps_clock_gate u_gate_freq_word (
    .clk         (clk),
    .enable      ((freq_state == F_EMIT && freq_pending != '0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (freq_word_clk)
  );

  always_ff @(posedge pen_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_pending <= '0;
      report_enable <= '0;
      report_total <= '0;
    end else if (freq_state == F_UPDATE) begin
      freq_pending <= pen_enable;
      report_enable <= pen_enable;
      report_total <= pen_count(pen_enable);
    end else if (freq_pending != '0) begin
      freq_pending[lowest_pen(freq_pending)] <= 1'b0;
    end
  end

  always_ff @(posedge freq_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_pen <= '0;
      freq_word <= '0;
    end else begin
      freq_pen <= 4'(lowest_pen(freq_pending));
      freq_word <= pen_freq[24*lowest_pen(freq_pending) +: 24];
    end
  end

  // SLOPE DIVISION AND STEERING
  logic [N_PENS-1:0] present;
  logic [N_PENS-1:0] slope_negative;
  logic [N_PENS-1:0] written;
  logic [N_PENS-1:0] armed;
  logic [N_PENS-1:0] armed_bank;
  logic              presence_clk;
  logic              hold_clk;

  mps_clock_gate u_gate_presence (
    .clk         (clk),
    .enable      (freq_state == F_LOAD),
    .test_enable (scan_en),
    .gclk        (presence_clk)
  );

  mps_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (ring_freq_wr || fill_start || freq_state == F_UPDATE || !rst_n),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  for (genvar p = 0; p < N_PENS; p++) begin : g_pen
    logic [26:0]        moment_magnitude;
    logic [16:0]        weight_divisor;
    logic [9:0]         slope_quotient;
    logic [12:0]        step;
    logic [25:0]        steered;
    logic [23:0]        steered_word;
    logic               ring_write;
    logic               held;
    logic               steer;
    logic               pen_freq_clk;
    logic [23:0]        frequency;

    assign moment_magnitude = sum_moment[p][26] ? 27'(-sum_moment[p]) : 27'(sum_moment[p]);

    // W = 0 implies S = 0, so dividing by 1 gives the wanted quotient of 0
    assign weight_divisor = (sum_amp[p] == '0) ? 17'd1 : sum_amp[p];

    mps_divider #(
      .DIVIDEND_BITS (27),
      .DIVISOR_BITS  (17),
      .QUOTIENT_BITS (SLOPE_STEPS)
    ) u_slope_divider (
      .clk      (clk),
      .load     (freq_state == F_LOAD),
      .step     (freq_state == F_DIVIDE),
      .dividend (moment_magnitude),
      .divisor  (weight_divisor),
      .quotient (slope_quotient),
      .scan_en  (scan_en)
    );

    always_ff @(posedge presence_clk) begin
      present[p] <= (sum_amp[p] >= 17'(threshold));
      slope_negative[p] <= sum_moment[p][26];
    end

    // F - 8 * (S / W), clamped to the 24-bit word
    assign step = {slope_quotient, 3'b000};
    assign steered = slope_negative[p] ? {2'b00, pen_freq[24*p +: 24]} + 26'(step)
                                       : {2'b00, pen_freq[24*p +: 24]} - 26'(step);
    assign steered_word = steered[25] ? 24'd0 : (steered[24] ? 24'hffffff : steered[23:0]);

    assign ring_write = ring_freq_wr && ring_freq_pen == 4'(p);
    assign held = written[p] || (armed[p] && armed_bank[p] != current_bank);
    assign steer = (freq_state == F_UPDATE) && track && pen_enable[p] && present[p] && !held;

    mps_clock_gate u_gate_pen_freq (
      .clk         (clk),
      .enable      (ring_write || freq_state == F_UPDATE || !rst_n),
      .test_enable (scan_en),
      .gclk        (pen_freq_clk)
    );

    // Ring write first, so that it wins over a same-cycle update
    always_ff @(posedge pen_freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        frequency <= '0;
      end else if (ring_write) begin
        frequency <= ring_freq_data;
      end else if (steer) begin
        frequency <= steered_word;
      end
    end

    assign pen_freq[24*p +: 24] = frequency;

    // HOLD STATE
    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[p] <= 1'b0;
        armed[p] <= 1'b0;
        armed_bank[p] <= 1'b0;
      end else if (ring_write) begin
        written[p] <= 1'b1;
        armed[p] <= 1'b0;
      end else if (fill_start && written[p]) begin
        written[p] <= 1'b0;
        armed[p] <= 1'b1;
        armed_bank[p] <= fill_bank;
      end else if (freq_state == F_UPDATE && armed[p] && armed_bank[p] == current_bank) begin
        armed[p] <= 1'b0;
      end
    end
  end

  // COEFFICIENT READS
  logic       port_idle;
  logic       engine_wants;
  logic [7:0] engine_row;
  logic       engine_load;
  logic       engine_rvalid;
  logic       coef_gain;
  logic       read_in_flight;
  logic       coef_load;
  logic       coef_port_clk;

  // One read at a time, so that a read latency other than two cycles also works.
  // Gain reads go first, because a late gain would corrupt the next channel.
  assign port_idle = !coef_req && !read_in_flight;
  assign gain_load = port_idle && gain_wanted;
  assign engine_load = port_idle && !gain_wanted && engine_wants;
  assign gain_rvalid = coef_rvalid && coef_gain;
  assign engine_rvalid = coef_rvalid && !coef_gain;
  assign gain_in_flight = gain_wanted || (coef_gain && (coef_req || read_in_flight));

  assign coef_load = gain_load || engine_load;

  // The request feeds the u_coef pin registers and resets synchronously, so its gate also opens while
  // pin_rst_n is low. The address is read only with the request and has no reset.
  mps_clock_gate u_gate_coef_port (
    .clk         (clk),
    .enable      (coef_load || coef_req || !pin_rst_n),
    .test_enable (scan_en),
    .gclk        (coef_port_clk)
  );

  always_ff @(posedge coef_port_clk) begin
    if (!pin_rst_n) begin
      coef_req <= 1'b0;
    end else if (coef_load) begin
      coef_req <= 1'b1;
    end else if (coef_grant) begin
      coef_req <= 1'b0;
    end
  end

  always_ff @(posedge coef_port_clk) begin
    if (coef_load) begin
      coef_addr <= gain_load ? 8'(gain_row) : engine_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_gain <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (coef_load) begin
        coef_gain <= gain_load;
      end
      if (coef_req && coef_grant) begin
        read_in_flight <= 1'b1;
      end else if (coef_rvalid) begin
        read_in_flight <= 1'b0;
      end
    end
  end

  // REPORT ENGINE
  typedef enum logic [3:0] {
    R_IDLE,
    R_PICK,
    R_LOAD,
    R_BASE_REQ,
    R_BASE_WAIT,
    R_SEGMENT,
    R_CURVE_REQ,
    R_CURVE_WAIT,
    R_MULTIPLY,
    R_SUM,
    R_JOIN
  } report_state_t;

  report_state_t       report_state;
  logic [N_PENS-1:0]   report_pending;
  logic [PEN_BITS-1:0] report_pen;
  logic [3:0]          fit_steps_left;
  logic [4:0]          product_steps_left;
  logic                drop_decided;
  logic                drop_burst;
  logic                report_formed;
  logic                report_push;
  logic                burst_too_big;
  logic [4:0]          fifo_free;
  logic [63:0]         report_word;

  logic [24:0]         delta;
  logic [4:0]          delta_shift;
  logic [2:0]          segment;
  logic [23:0]         segment_offset;
  logic [11:0]         curve_base;
  logic [39:0]         product;
  logic [11:0]         pressure;
  logic [11:0]         fit_x;
  logic [11:0]         fit_y;

  assign engine_wants = (report_state == R_BASE_REQ) || (report_state == R_CURVE_REQ);
  assign engine_row = (report_state == R_BASE_REQ)
                    ? 8'(6'd32 + 6'(report_pen))
                    : 8'(8'd64 + {1'b0, 4'(report_pen), segment});
  assign reports_finished = (report_state == R_PICK) && (report_pending == '0);
  assign report_formed = (report_state == R_JOIN) && (fit_steps_left == '0);
  assign burst_too_big = 5'(report_total) > fifo_free;
  assign report_push = report_formed && (drop_decided ? !drop_burst : !burst_too_big);

  // In R_IDLE every register of the engine holds or rewrites its own value, because the fit count and
  // report_dropped are already zero there
  logic                report_engine_clk;

  mps_clock_gate u_gate_report_engine (
    .clk         (clk),
    .enable      (report_state != R_IDLE || reports_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (report_engine_clk)
  );

  always_ff @(posedge report_engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_state <= R_IDLE;
      report_pending <= '0;
      report_pen <= '0;
      fit_steps_left <= '0;
      product_steps_left <= '0;
      drop_decided <= 1'b0;
      drop_burst <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      report_dropped <= 1'b0;
      if (fit_steps_left != '0) begin
        fit_steps_left <= fit_steps_left - 1'b1;
      end
      case (report_state)
        R_IDLE: begin
          if (reports_start) begin
            report_pending <= report_enable;
            drop_decided <= 1'b0;
            report_state <= R_PICK;
          end
        end
        R_PICK: begin
          if (report_pending == '0) begin
            report_state <= R_IDLE;
          end else begin
            report_pen <= lowest_pen(report_pending);
            report_pending[lowest_pen(report_pending)] <= 1'b0;
            report_state <= R_LOAD;
          end
        end
        R_LOAD: begin
          fit_steps_left <= 4'(FIT_STEPS);
          report_state <= R_BASE_REQ;
        end
        R_BASE_REQ: begin
          if (engine_load) begin
            report_state <= R_BASE_WAIT;
          end
        end
        R_BASE_WAIT: begin
          if (engine_rvalid) begin
            report_state <= R_SEGMENT;
          end
        end
        R_SEGMENT: begin
          if (delta[24] || delta == '0) begin
            report_state <= R_JOIN;
          end else begin
            report_state <= R_CURVE_REQ;
          end
        end
        R_CURVE_REQ: begin
          if (engine_load) begin
            report_state <= R_CURVE_WAIT;
          end
        end
        R_CURVE_WAIT: begin
          if (engine_rvalid) begin
            product_steps_left <= 5'(PRODUCT_STEPS);
            report_state <= R_MULTIPLY;
          end
        end
        R_MULTIPLY: begin
          product_steps_left <= product_steps_left - 1'b1;
          if (product_steps_left == 5'd1) begin
            report_state <= R_SUM;
          end
        end
        R_SUM: begin
          report_state <= R_JOIN;
        end
        default: begin
          if (report_formed) begin
            if (!drop_decided) begin
              drop_decided <= 1'b1;
              drop_burst <= burst_too_big;
              report_dropped <= burst_too_big;
            end
            report_state <= R_PICK;
          end
        end
      endcase
    end
  end

  // PRESSURE DATAPATH
  logic [23:0] segment_full;
  logic        saturated;
  logic [28:0] curve_sum;
  logic [24:0] partial_sum;

  // A clamped segment implies 7 << sh <= delta < 2^24, so the 24-bit shift below loses nothing where it is used
  assign segment_full = delta[23:0] >> delta_shift;
  assign saturated = segment_full[23:3] != '0;
  assign curve_sum = 29'(curve_base) + 29'(product[39:12]);
  assign partial_sum = {1'b0, product[39:16]} + (product[0] ? {1'b0, segment_offset} : 25'd0);

  logic        delta_clk;
  logic        segment_clk;
  logic        curve_clk;

  mps_clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (report_state == R_BASE_WAIT && engine_rvalid),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  mps_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (report_state == R_SEGMENT || report_state == R_SUM),
    .test_enable (scan_en),
    .gclk        (segment_clk)
  );

  mps_clock_gate u_gate_curve (
    .clk         (clk),
    .enable      ((report_state == R_CURVE_WAIT && engine_rvalid) || report_state == R_MULTIPLY),
    .test_enable (scan_en),
    .gclk        (curve_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= {1'b0, pen_freq[24*report_pen +: 24]} - {1'b0, coef_rdata[23:0]};
    delta_shift <= coef_rdata[28:24];
  end

  // Segment and offset load only in R_SEGMENT, and pressure clears there
  always_ff @(posedge segment_clk) begin
    if (report_state == R_SEGMENT) begin
      if (saturated) begin
        segment <= 3'd7;
        segment_offset <= delta[23:0] - (24'd7 << delta_shift);
      end else begin
        segment <= segment_full[2:0];
        segment_offset <= delta[23:0] & ~(24'hffffff << delta_shift);
      end
      pressure <= '0;
    end else begin
      pressure <= (curve_sum > 29'd4095) ? 12'd4095 : curve_sum[11:0];
    end
  end

  always_ff @(posedge curve_clk) begin
    if (report_state == R_MULTIPLY) begin
      product <= {partial_sum, product[15:1]};
    end else begin
      curve_base <= coef_rdata[11:0];
      product <= {24'd0, coef_rdata[27:12]};
    end
  end

  // PROFILE FITS
  logic [23:0] x_divisor;
  logic [23:0] y_divisor;

  // A zero denominator comes with a zero numerator, so dividing by 1 gives the wanted 0
  assign x_divisor = (sum_x_corrected[report_pen] == '0) ? 24'd1 : sum_x_corrected[report_pen];
  assign y_divisor = (sum_y_corrected[report_pen] == '0) ? 24'd1 : sum_y_corrected[report_pen];

  mps_divider #(
    .DIVIDEND_BITS (35),
    .DIVISOR_BITS  (24),
    .QUOTIENT_BITS (FIT_STEPS)
  ) u_x_divider (
    .clk      (clk),
    .load     (report_state == R_LOAD),
    .step     (fit_steps_left != '0),
    .dividend ({sum_x_weighted[report_pen], 8'd0}),
    .divisor  (x_divisor),
    .quotient (fit_x),
    .scan_en  (scan_en)
  );

  mps_divider #(
    .DIVIDEND_BITS (35),
    .DIVISOR_BITS  (24),
    .QUOTIENT_BITS (FIT_STEPS)
  ) u_y_divider (
    .clk      (clk),
    .load     (report_state == R_LOAD),
    .step     (fit_steps_left != '0),
    .dividend ({sum_y_weighted[report_pen], 8'd0}),
    .divisor  (y_divisor),
    .quotient (fit_y),
    .scan_en  (scan_en)
  );

  // REPORT FIFO
  // Burst number of the reported burst, since the count moved on at its start
  assign report_word = {4'(report_pen), pressure, fit_y, fit_x, peak[report_pen],
                        burst_count - 8'd1, 3'b000, present[report_pen]};

  mps_report_fifo #(
    .DEPTH (16),
    .WIDTH (64)
  ) u_report_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (report_push),
    .push_window (report_formed),
    .push_data   (report_word),
    .free        (fifo_free),
    .out_valid   (report_valid),
    .out_data    (report_data),
    .out_ready   (report_ready),
    .scan_en     (scan_en)
  );

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    est_wr_valid |-> freq_state == F_IDLE && report_state == R_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_pen == '0 |-> !gain_in_flight);
  assert property (@(posedge clk) disable iff (!rst_n)
    burst_start |-> !tracking);
  assert property (@(posedge clk) disable iff (!rst_n)
    coef_rvalid |-> read_in_flight);

endmodule

// Amplitude, decay and phase slope of every pen and channel from the mixer's holding bank.
module mps_estimator #(
  parameter int N_PENS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,    // synchronous, feeds the u_store port
  input  logic                 hold_valid,
  input  logic [4:0]           hold_channel,
  input  logic [1:0]           hold_sub,
  input  logic [N_PENS*28-1:0] hold_i,
  input  logic [N_PENS*28-1:0] hold_q,
  output logic                 wr_valid,
  output logic [3:0]           wr_pen,
  output logic [4:0]           wr_channel,
  output logic [31:0]          wr_data,
  output logic                 busy,
  input  logic                 scan_en
);

  localparam int UNITS = (N_PENS + 7) / 8;
  localparam int GROUPS = (N_PENS + UNITS - 1) / UNITS;  // pens per unit, one a cycle
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int STAGES = 18;                            // CORDIC 17, log2 1
  localparam int UPDATE = STAGES - 1;

  typedef struct packed {
    logic        [11:0] amp;
    logic signed [13:0] log_sum;
    logic signed [19:0] step_sum;
    logic        [15:0] phase;
  } history_t;

  // DRAIN
  logic                  drain_active;
  logic [GROUP_BITS-1:0] drain_group;
  logic                  read_valid;
  logic [GROUP_BITS-1:0] read_group;

  assign read_valid = hold_valid || drain_active;
  assign read_group = drain_active ? drain_group : '0;

  // Group 0 is read in the hold_valid cycle itself, and every unit has at least four groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_group <= '0;
    end else if (hold_valid) begin
      drain_active <= 1'b1;
      drain_group <= GROUP_BITS'(1);
    end else if (drain_active) begin
      drain_active <= drain_group != GROUP_BITS'(GROUPS - 1);
      drain_group <= drain_group + 1'b1;
    end
  end

  // Holding bank read out before it is overwritten
  always_ff @(posedge clk) begin
    if (rst_n && hold_valid) begin
      assert (!drain_active);
    end
  end

  // TAG PIPELINE
  logic [STAGES-1:0] stage_valid;
  logic [1:0]        stage_sub [STAGES];
  logic [4:0]        stage_channel [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], read_valid};
    end
  end

  // The tags shift while the estimator is busy, which covers every valid
  // result, and hold between bursts.
  logic tags_enable;
  logic tags_clk;

  assign tags_enable = hold_valid || busy;

  mps_clock_gate u_gate_tags (
    .clk         (clk),
    .enable      (tags_enable),
    .test_enable (scan_en),
    .gclk        (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    stage_sub[0] <= hold_sub;
    stage_channel[0] <= hold_channel;
    for (int s = 1; s < STAGES; s++) begin
      stage_sub[s] <= stage_sub[s-1];
      stage_channel[s] <= stage_channel[s-1];
    end
  end

  // UPDATE AND PACK TAGS
  // Every sub-window brings exactly GROUPS results in group order, so a
  // counter at the update stage stands in for a group tag in the pipeline.
  logic [GROUP_BITS-1:0] update_group;
  logic                  pack_valid;
  logic [GROUP_BITS-1:0] pack_group;
  logic [4:0]            pack_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_group <= '0;
      pack_valid <= 1'b0;
    end else begin
      if (stage_valid[UPDATE]) begin
        update_group <= (update_group == GROUP_BITS'(GROUPS - 1)) ? '0 : update_group + 1'b1;
      end
      pack_valid <= stage_valid[UPDATE] && stage_sub[UPDATE] == 2'd3;
    end
  end

  always_ff @(posedge tags_clk) begin
    pack_group <= update_group;
    pack_channel <= stage_channel[UPDATE];
  end

  // UNITS
  logic        unit_valid [UNITS];
  logic        unit_busy [UNITS];
  logic [3:0]  unit_pen [UNITS];
  logic [4:0]  unit_channel [UNITS];
  logic [31:0] unit_word [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit

    // PEN SELECT
    logic [27:0] pen_i [1 << GROUP_BITS];
    logic [27:0] pen_q [1 << GROUP_BITS];

    for (genvar g = 0; g < (1 << GROUP_BITS); g++) begin : g_pen
      localparam int PEN = u * GROUPS + g;

      if (g < GROUPS && PEN < N_PENS) begin : g_used
        assign pen_i[g] = hold_i[28*PEN +: 28];
        assign pen_q[g] = hold_q[28*PEN +: 28];
      end else begin : g_empty
        assign pen_i[g] = '0;
        assign pen_q[g] = '0;
      end
    end

    // CORDIC AND LOG2
    logic [28:0] mag;
    logic [15:0] phase;
    logic [10:0] mag_log;

    mps_cordic_vec u_cordic (
      .clk     (clk),
      .load    ({stage_valid[UPDATE-2:0], read_valid}),
      .in_i    (pen_i[read_group]),
      .in_q    (pen_q[read_group]),
      .mag     (mag),
      .phase   (phase),
      .scan_en (scan_en)
    );

    mps_log2 #(.WIDTH(29)) u_log2 (
      .value     (mag),
      .log_value (mag_log)
    );

    logic [10:0] log_q;
    logic [11:0] amp_q;
    logic [15:0] phase_q;
    logic        log_clk;

    mps_clock_gate u_gate_log (
      .clk         (clk),
      .enable      (stage_valid[UPDATE-1]),
      .test_enable (scan_en),
      .gclk        (log_clk)
    );

    always_ff @(posedge log_clk) begin
      log_q <= mag_log;
      amp_q <= (mag[28:26] != 3'b000) ? 12'hfff : mag[25:14];
      phase_q <= phase;
    end

    // SUB-WINDOW HISTORY
    // One entry per pen of this unit, shifted once per result, so the oldest
    // entry is always the same pen one sub-window earlier.
    history_t history [GROUPS];
    history_t head;
    history_t entry;

    logic signed [13:0] log_one;
    logic signed [13:0] log_three;
    logic signed [13:0] log_term;
    logic signed [15:0] phase_step;
    logic signed [19:0] step_one;
    logic signed [19:0] step_term;

    assign head = history[GROUPS-1];
    assign log_one = $signed({3'b000, log_q});
    assign log_three = log_one + (log_one <<< 1);
    assign phase_step = $signed(phase_q - head.phase);
    assign step_one = 20'(phase_step);

    always_comb begin
      case (stage_sub[UPDATE])
        2'd0: begin
          log_term = -log_three;
          step_term = '0;
        end
        2'd1: begin
          log_term = -log_one;
          step_term = step_one + (step_one <<< 1);
        end
        2'd2: begin
          log_term = log_one;
          step_term = step_one <<< 2;
        end
        default: begin
          log_term = log_three;
          step_term = step_one + (step_one <<< 1);
        end
      endcase

      entry.phase = phase_q;
      if (stage_sub[UPDATE] == 2'd0) begin
        entry.amp = amp_q;
        entry.log_sum = log_term;
        entry.step_sum = '0;
      end else begin
        entry.amp = head.amp;
        entry.log_sum = head.log_sum + log_term;
        entry.step_sum = head.step_sum + step_term;
      end
    end

    logic history_clk;

    mps_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (stage_valid[UPDATE]),
      .test_enable (scan_en),
      .gclk        (history_clk)
    );

    always_ff @(posedge history_clk) begin
      history[0] <= entry;
      for (int g = 1; g < GROUPS; g++) begin
        history[g] <= history[g-1];
      end
    end

    // STORE WORD
    logic signed [13:0] decay_shift;
    logic signed [19:0] slope_shift;
    logic        [9:0]  decay;
    logic        [9:0]  slope;
    logic        [3:0]  pack_pen;
    logic        [31:0] word;

    assign decay_shift = history[0].log_sum >>> 1;
    assign slope_shift = history[0].step_sum >>> 3;

    always_comb begin
      if (decay_shift > 14'sd511) begin
        decay = 10'h1ff;
      end else if (decay_shift < -14'sd512) begin
        decay = 10'h200;
      end else begin
        decay = decay_shift[9:0];
      end

      if (slope_shift > 20'sd511) begin
        slope = 10'h1ff;
      end else if (slope_shift < -20'sd512) begin
        slope = 10'h200;
      end else begin
        slope = slope_shift[9:0];
      end
    end

    assign pack_pen = 4'(u * GROUPS) + 4'(pack_group);
    assign word = {history[0].amp, decay, slope};

    // OUTPUT ORDER
    // Unit u holds pens u*GROUPS onwards, so its words wait u*GROUPS cycles
    // for the lower units' words to leave.
    localparam int DELAY = u * GROUPS;

    if (DELAY == 0) begin : g_direct
      assign unit_valid[u] = pack_valid;
      assign unit_busy[u] = 1'b0;
      assign unit_pen[u] = pack_pen;
      assign unit_channel[u] = pack_channel;
      assign unit_word[u] = word;
    end else begin : g_delay
      logic [DELAY-1:0] delay_valid;
      logic [3:0]       delay_pen [DELAY];
      logic [4:0]       delay_channel [DELAY];
      logic [31:0]      delay_word [DELAY];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          delay_valid <= '0;
        end else begin
          delay_valid <= {delay_valid[DELAY-2:0], pack_valid && pack_pen < 4'(N_PENS)};
        end
      end

      always_ff @(posedge clk) begin
        delay_pen[0] <= pack_pen;
        delay_channel[0] <= pack_channel;
        delay_word[0] <= word;
        for (int d = 1; d < DELAY; d++) begin
          delay_pen[d] <= delay_pen[d-1];
          delay_channel[d] <= delay_channel[d-1];
          delay_word[d] <= delay_word[d-1];
        end
      end

      assign unit_valid[u] = delay_valid[DELAY-1];
      assign unit_busy[u] = |delay_valid;
      assign unit_pen[u] = delay_pen[DELAY-1];
      assign unit_channel[u] = delay_channel[DELAY-1];
      assign unit_word[u] = delay_word[DELAY-1];
    end
  end

  // WRITE PORT
  logic        next_valid;
  logic [3:0]  next_pen;
  logic [4:0]  next_channel;
  logic [31:0] next_data;

  // At most one unit has a word in any cycle
  always_comb begin
    next_valid = unit_valid[0];
    next_pen = unit_pen[0];
    next_channel = unit_channel[0];
    next_data = unit_word[0];
    for (int u = 1; u < UNITS; u++) begin
      if (unit_valid[u]) begin
        next_valid = 1'b1;
        next_pen = unit_pen[u];
        next_channel = unit_channel[u];
        next_data = unit_word[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= next_valid;
    end
  end

  // The word registers load only with a word and are read only with wr_valid
  logic write_clk;

  mps_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_pen <= next_pen;
    wr_channel <= next_channel;
    wr_data <= next_data;
  end

  // BUSY
  logic pending;

  always_comb begin
    pending = read_valid || (|stage_valid) || pack_valid || wr_valid;
    for (int u = 0; u < UNITS; u++) begin
      pending = pending || unit_busy[u];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pending;
    end
  end

endmodule

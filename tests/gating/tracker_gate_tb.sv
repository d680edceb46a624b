`timescale 1ns/1ps
// Clock gate of one pen's amplitude bank in the tracker, driven by store words alone.
module tracker_gate_tb;
  localparam int N_PENS = 8;
  localparam int PEN = 2;
  localparam realtime PERIOD = 7.8125;
  localparam int BURSTS = 3;
  localparam int LONG_HOLD = 200;                  // cycles without a word of PEN before each burst

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pin_rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // STORE WORDS
  logic        est_wr_valid = 1'b0;
  logic [3:0]  est_wr_pen = '0;
  logic [4:0]  est_wr_channel = '0;
  logic [31:0] est_wr_data = '0;

  mps_tracker #(.N_PENS(N_PENS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_rst_n      (pin_rst_n),
    .track          (1'b0),
    .pen_enable     ('0),
    .threshold      (16'd0),
    .burst_start    (1'b0),
    .burst_bank     (1'b0),
    .fill_start     (1'b0),
    .fill_bank      (1'b0),
    .est_wr_valid   (est_wr_valid),
    .est_wr_pen     (est_wr_pen),
    .est_wr_channel (est_wr_channel),
    .est_wr_data    (est_wr_data),
    .ring_freq_wr   (1'b0),
    .ring_freq_pen  (4'd0),
    .ring_freq_data (24'd0),
    .pen_freq       (),
    .coef_req       (),
    .coef_addr      (),
    .coef_grant     (1'b0),
    .coef_rvalid    (1'b0),
    .coef_rdata     (64'd0),
    .freq_valid     (),
    .freq_pen       (),
    .freq_word      (),
    .freq_out_done  (),
    .report_valid   (),
    .report_data    (),
    .report_ready   (1'b0),
    .report_dropped (),
    .busy           (),
    .scan_en        (1'b0)
  );

  // BANK UNDER TEST
  wire        gated_clk = dut.g_sum[PEN].amplitude_clk;
  wire [55:0] bank = {dut.g_sum[PEN].amplitude_total, dut.g_sum[PEN].moment_total,
                      dut.g_sum[PEN].peak_amplitude};

  // REFERENCE PIPELINE
  // Three stages as in the tracker (input, product, weight), so the bank loads three edges after its word
  typedef struct packed {
    logic              valid;
    logic [3:0]        pen;
    logic [4:0]        channel;
    logic [11:0]       amp;
    logic signed [9:0] slope;
  } word_t;

  word_t              stage [3];
  logic               enable_expected;
  logic [16:0]        model_amp;
  logic signed [26:0] model_moment;
  logic [11:0]        model_peak;

  function automatic logic signed [21:0] moment_of(input logic [11:0] amp, input logic signed [9:0] slope);
    moment_of = $signed({1'b0, amp}) * slope;
  endfunction

  initial begin
    foreach (stage[i]) begin
      stage[i] = '0;
    end
  end

  assign enable_expected = stage[2].valid && stage[2].pen == 4'(PEN);

  always @(posedge clk) begin
    stage[0] <= '{est_wr_valid, est_wr_pen, est_wr_channel, est_wr_data[31:20], est_wr_data[9:0]};
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    if (enable_expected) begin
      model_amp <= (stage[2].channel == 5'd0 ? 17'd0 : model_amp) + 17'(stage[2].amp);
      model_moment <= (stage[2].channel == 5'd0 ? 27'sd0 : model_moment)
                    + 27'(moment_of(stage[2].amp, stage[2].slope));
      model_peak <= (stage[2].channel == 5'd0 || stage[2].amp > model_peak) ? stage[2].amp : model_peak;
    end
  end

  // FAULTS
  int    faults = 0;
  string first_fault = "";

  function automatic void fault(input string reason);
    if (faults == 0) begin
      first_fault = reason;
    end
    faults++;
    $display("%0.3f ns: %s", $realtime, reason);
  endfunction

  // GATED CLOCK PULSES
  // A cycle runs from one rising edge of clk to the next. Its pulse is allowed when the enable was high
  // before the edge that opens it, and the enable is settled by the falling edge before.
  bit checking = 1'b0;
  bit allowed = 1'b0;
  bit pulse_seen = 1'b0;
  int pulses = 0;

  always @(gated_clk) begin
    if (checking) begin
      if ($isunknown(gated_clk)) begin
        fault($sformatf("gated clock is %b", gated_clk));
      end else if (gated_clk) begin
        if (!allowed) begin
          fault("gated clock pulse in a cycle whose enable was low");
        end else if (clk !== 1'b1) begin
          fault("gated clock rose while clk was low");
        end
        pulse_seen = 1'b1;
        pulses++;
      end
    end
  end

  // BANK CONTENTS
  logic [55:0] bank_before;
  bit          enabled_before = 1'b0;
  int          hold_run = 0;
  int          longest_hold = 0;
  int          first_loads = 0;
  int          loads = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (allowed && !pulse_seen) begin
        fault("no gated clock pulse in a cycle whose enable was high");
      end
      if (!allowed) begin
        hold_run++;
        longest_hold = (hold_run > longest_hold) ? hold_run : longest_hold;
        if (bank !== bank_before) begin
          fault("bank changed while its enable was low");
        end
      end else begin
        hold_run = 0;
        loads++;
        if (bank !== {model_amp, model_moment, model_peak}) begin
          fault($sformatf("bank holds %h after an enabled cycle, expected %h", bank,
                          {model_amp, model_moment, model_peak}));
        end else if (!enabled_before) begin
          first_loads++;
        end
      end
      enabled_before = allowed;
    end
    bank_before = bank;
    allowed = enable_expected;
    pulse_seen = 1'b0;
  end

  // STIMULUS
  // Store words go out on the falling edge. Pen 7 is left out, because its words start coefficient reads.
  task automatic send(input int pen, input int channel);
    est_wr_valid = 1'b1;
    est_wr_pen = 4'(pen);
    est_wr_channel = 5'(channel);
    est_wr_data = {12'($urandom_range(4095, 1)), 10'($urandom), 10'($urandom)};
    @(negedge clk);
    est_wr_valid = 1'b0;
    est_wr_data = $urandom;
  endtask

  task automatic other_pen_word();
    int pen;
    pen = $urandom_range(N_PENS - 2, 0);
    if (pen == PEN) begin
      pen = PEN + 1;
    end
    send(pen, $urandom_range(31, 0));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  string force_mode = "";

  initial begin
    void'($value$plusargs("force_enable=%s", force_mode));
    idle(4);
    rst_n = 1'b1;
    pin_rst_n = 1'b1;
    idle(2);

    case (force_mode)
      "": ;
      "on": force dut.g_sum[PEN].u_gate_amplitude.enable = 1'b1;
      "off": force dut.g_sum[PEN].u_gate_amplitude.enable = 1'b0;
      default: $fatal(1, "GATES FAIL unknown +force_enable=%s", force_mode);
    endcase
    checking = 1'b1;

    for (int burst = 0; burst < BURSTS; burst++) begin
      for (int cycle = 0; cycle < LONG_HOLD; cycle++) begin
        if ($urandom_range(2, 0) == 0) begin
          other_pen_word();
        end else begin
          idle(1);
        end
      end

      // The channels of PEN in order, mixed with other pens' words and gaps of up to 40 cycles
      for (int channel = 0; channel < 32; channel++) begin
        send(PEN, channel);
        repeat ($urandom_range(3, 0)) begin
          other_pen_word();
        end
        if ($urandom_range(7, 0) == 0) begin
          idle($urandom_range(40, 1));
        end
      end
    end
    idle(8);

    if (first_loads < BURSTS) begin
      fault($sformatf("%0d loads on the first cycle of an enable, expected at least %0d", first_loads, BURSTS));
    end
    if (longest_hold < LONG_HOLD) begin
      fault($sformatf("longest hold %0d cycles, expected at least %0d", longest_hold, LONG_HOLD));
    end

    if (faults == 0) begin
      $display("%0d loads (%0d first of an enable), %0d gated pulses, longest hold %0d cycles", loads,
               first_loads, pulses, longest_hold);
      $display("GATES PASS");
    end else begin
      $error("%0d faults, the first: %s", faults, first_fault);
      $display("GATES FAIL %s", first_fault);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $display("GATES FAIL watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps
module mps_tb;
  import mps_model_pkg::*;

  localparam int PENS = MODEL_PENS;
  localparam int WINDOW = 2048;
  localparam int FIFO_DEPTH = 16;
  localparam int LATENCY_LIMIT = 1200;
  localparam int SLOTS = 64;
  localparam realtime NEVER = 1.0e15;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_BURSTS   = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED  = 16'h0004;
  localparam logic [15:0] ADDR_WINERR   = 16'h0005;
  localparam logic [15:0] ADDR_RETURNED = 16'h0006;
  localparam logic [15:0] ADDR_RPTDROP  = 16'h0007;
  localparam logic [15:0] ADDR_THRESH   = 16'h0008;
  localparam logic [15:0] ADDR_FREQ     = 16'h0010;
  localparam logic [15:0] ADDR_STORE    = 16'h1000;
  localparam logic [15:0] ADDR_COEFL    = 16'h2000;
  localparam logic [15:0] ADDR_COEFH    = 16'h2100;

  // metal revision 1 in ID bits 7:4
  localparam logic [31:0] ID_VALUE = 32'h4D505310 | 32'(PENS);

  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_BAD      = 8'h02;
  localparam logic [7:0] ST_LATE     = 8'h04;

  // window fate at its first sample
  localparam int FATE_WRITTEN = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_UNSURE  = 2;

  // CLOCKS AND PORTS
  real core_period = 7.8125;
  real afe_period  = 8.333;
  real ring_period = 40.0;
  real scan_period = 40.0;

  logic core_clk = 1'b0;
  logic afe_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic afe_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_last = 1'b0;
  logic [11:0] sample_data = '0;
  logic        freq_valid;
  logic [3:0]  freq_pen;
  logic [23:0] freq_word;
  logic        coil_in_valid = 1'b0;
  logic [127:0] coil_in_data = '0;
  logic        coil_out_valid;
  logic [127:0] coil_out_data;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_occ_core = 1'b0;
  logic        test_occ_afe = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  dinard_mps dut (
    .core_clk       (core_clk),
    .afe_clk        (afe_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .afe_rst_n      (afe_rst_n),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_data    (sample_data),
    .freq_valid     (freq_valid),
    .freq_pen       (freq_pen),
    .freq_word      (freq_word),
    .coil_in_valid  (coil_in_valid),
    .coil_in_data   (coil_in_data),
    .coil_out_valid (coil_out_valid),
    .coil_out_data  (coil_out_data),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_occ_core  (test_occ_core),
    .test_occ_afe   (test_occ_afe),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name = "workload";
  int    seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.8125;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    afe_clk = 1'b0;
    pause(1.3);
    forever #(afe_period / 2.0) afe_clk = ~afe_clk;
  end

  // ring_stretch lengthens the next low phase of ring_clk once
  realtime ring_stretch = 0.0;

  initial begin
    ring_clk = 1'b0;
    pause(2.9);
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
      if (ring_stretch > 0.0) begin
        pause(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // scan_hold keeps scan_clk low from its next toggle
  bit scan_hold = 1'b0;

  initial begin
    scan_clk = 1'b0;
    pause(5.1);
    forever begin
      #(scan_period / 2.0);
      scan_clk = !scan_clk && !scan_hold;
    end
  end

  // ERRORS
  int errors = 0;
  bit checks_on = 1'b0;
  realtime watchdog_ns = 3.0e6;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic pause(input realtime delay);
    #(delay);
  endtask

  function automatic int urange(input int lo, input int hi);
    return lo + int'($urandom % 32'(hi - lo + 1));
  endfunction

  function automatic realtime cycles(input real n);
    return n * core_period;
  endfunction

  // BENCH VIEW OF THE DESIGN STATE
  logic            ctrl_run = 1'b0;
  logic            ctrl_track = 1'b0;
  logic [PENS-1:0] ctrl_pens = '0;
  logic [15:0]     thresh = 16'h0040;
  logic [23:0]     freq_reg [PENS];
  int              hold_state [PENS];   // 0 free, 1 written, 2 armed
  int              hold_bank [PENS];
  logic [23:0]     fill_freq [2][PENS];
  logic [63:0]     coef [256];
  bit              coefl_known [256];
  bit              coefh_known [256];
  logic [31:0]     store_now [256];
  logic [31:0]     store_before [256];
  bit              store_valid = 1'b0;
  int              burst_count = 0;
  int              cnt_lo [8];
  int              cnt_hi [8];

  // reports_lost reads 1 after lost_sure_t and 0 before lost_maybe_t
  localparam int LOST_SETTLE = 150;
  realtime lost_maybe_t = NEVER;
  realtime lost_sure_t = NEVER;
  realtime lost_reset_t = 0.0;

  // run level as the core sees it at burst start
  logic    run_prev = 1'b0;
  realtime run_change_lo = 0.0;
  realtime run_change_hi = 0.0;

  // core and afe reset view
  bit      sweep_sides = 1'b0;   // a sweep keeps the side and RETURNED books itself
  bit      core_in_reset = 1'b1;
  realtime core_release_t = 0.0;
  realtime core_free_t = 0.0;
  bit      afe_in_reset = 1'b1;
  realtime afe_release_t = 0.0;
  bit      core_low_at_edge = 1'b1;
  bit      ring_low_at_edge = 1'b1;

  // buffer sides
  realtime side_free_t [2];
  realtime side_margin [2];
  bit      side_held [2];
  bit      side_capturing [2];
  int      afe_ptr = 0;
  bit      afe_ptr_known = 1'b1;

  // windows and candidates for the next frequency words
  logic signed [11:0] win_samples [SLOTS][WINDOW];
  realtime win_t_last [SLOTS];
  realtime win_deadline [SLOTS];
  bit      win_certain [SLOTS];
  bit      win_latency [SLOTS];
  bit      win_maybe_returned [SLOTS];
  bit      win_maybe_dropped [SLOTS];
  int      win_next = 0;
  int      cand_q [$];
  int      worst_latency = 0;
  int      bursts_checked = 0;

  // reports
  logic [63:0] report_q [$];
  int          reports_pushed = 0;
  int          reports_popped = 0;
  int          ready_mode = 0;    // 0 high, 1 random, 2 low, 3 pop a counted number
  int          ready_pops_left = 0;

  // frequency port collector
  int          fq_pen [$];
  logic [23:0] fq_word [$];
  realtime     fq_t_first = 0.0;
  realtime     fq_t_last = 0.0;
  bit          fq_write_inflight = 1'b0;

  // store reads queued by the burst handler, and reads taken while the estimator writes
  int          busy_index [$];
  logic [31:0] busy_value [$];
  int          store_reads_per_burst = 0;
  int          store_read_req = 0;
  realtime     store_read_deadline = 0.0;

  initial begin
    for (int p = 0; p < PENS; p++) begin
      freq_reg[p] = '0;
      hold_state[p] = 0;
      hold_bank[p] = 0;
      fill_freq[0][p] = '0;
      fill_freq[1][p] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      coef[i] = '0;
      coefl_known[i] = 1'b0;
      coefh_known[i] = 1'b0;
      store_now[i] = '0;
      store_before[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      cnt_lo[i] = 0;
      cnt_hi[i] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      side_free_t[s] = 0.0;
      side_margin[s] = 0.0;
      side_held[s] = 1'b0;
      side_capturing[s] = 1'b0;
    end
    for (int w = 0; w < SLOTS; w++) begin
      win_t_last[w] = 0.0;
      win_deadline[w] = 0.0;
      win_certain[w] = 1'b0;
      win_latency[w] = 1'b0;
      win_maybe_returned[w] = 1'b0;
      win_maybe_dropped[w] = 1'b0;
    end
  end

  function automatic void count_event(input logic [15:0] addr, input bit sure);
    cnt_hi[addr[2:0]]++;
    if (sure) cnt_lo[addr[2:0]]++;
  endfunction

  // RUN LEVEL
  function automatic int run_at(input realtime t);
    if (t > run_change_hi + cycles(10)) return int'(ctrl_run);
    if (t < run_change_lo - cycles(10)) return int'(run_prev);
    if (run_prev == ctrl_run) return int'(ctrl_run);
    return 2;
  endfunction

  // SIDE MODEL
  function automatic int side_status(input int s, input realtime t);
    if (side_held[s] || side_capturing[s]) return 1;
    if (t > side_free_t[s] + side_margin[s]) return 0;
    if (t < side_free_t[s] - side_margin[s]) return 1;
    return 2;
  endfunction

  function automatic int window_start(input realtime t, output int side);
    int s0, s1;
    side = -1;
    if (afe_ptr_known) begin
      s0 = side_status(afe_ptr, t);
      if (s0 == 0) begin
        side = afe_ptr;
        side_capturing[side] = 1'b1;
        return FATE_WRITTEN;
      end
      if (s0 == 1) return FATE_DROPPED;
      afe_ptr_known = 1'b0;
      return FATE_UNSURE;
    end
    s0 = side_status(0, t);
    s1 = side_status(1, t);
    if (s0 == 1 && s1 == 1) return FATE_DROPPED;
    return FATE_UNSURE;
  endfunction

  function automatic void add_candidate(input int slot, input realtime t_last, input realtime start,
                                        input bit certain, input bit maybe_returned,
                                        input bit maybe_dropped);
    win_t_last[slot] = t_last;
    win_certain[slot] = certain;
    win_latency[slot] = certain && (start <= t_last + cycles(20));
    win_deadline[slot] = start + cycles(LATENCY_LIMIT + 100);
    win_maybe_returned[slot] = maybe_returned;
    win_maybe_dropped[slot] = maybe_dropped;
    cand_q.push_back(slot);
  endfunction

  function automatic void window_end(input int slot, input int fate, input int side, input realtime t);
    realtime start;
    int run;
    if (fate == FATE_DROPPED) return;
    start = (core_free_t > t + cycles(12)) ? core_free_t : t + cycles(12);
    if (fate == FATE_UNSURE) begin
      add_candidate(slot, t, start, 1'b0, 1'b0, 1'b1);
      return;
    end
    side_capturing[side] = 1'b0;
    if (afe_ptr_known) afe_ptr = 1 - afe_ptr;
    if (core_in_reset) begin
      side_held[side] = 1'b1;
      return;
    end
    run = run_at(start);
    if (run == 1) begin
      add_candidate(slot, t, start, 1'b1, 1'b0, 1'b0);
      side_free_t[side] = start + cycles(1060);
      side_margin[side] = cycles(60);
      core_free_t = start + cycles(1750);
    end else if (run == 0) begin
      count_event(ADDR_RETURNED, 1'b1);
      side_free_t[side] = t + cycles(30);
      side_margin[side] = cycles(30);
    end else begin
      add_candidate(slot, t, start, 1'b0, 1'b1, 1'b0);
      count_event(ADDR_RETURNED, 1'b0);
      side_free_t[side] = start + cycles(560);
      side_margin[side] = cycles(600);
      core_free_t = start + cycles(1750);
    end
  endfunction

  // An error frees the side that the window had been given, and the pointer stays.
  function automatic void window_error(input int fate, input int side, input realtime t);
    count_event(ADDR_WINERR, 1'b1);
    if (fate == FATE_WRITTEN) begin
      side_capturing[side] = 1'b0;
      side_free_t[side] = t;
      side_margin[side] = 0.0;
    end
  endfunction

  // CAPTURE SHADOW
  realtime window_end_t = 0.0;   // afe edge that takes the last sample of the latest good window
  int      window_end_slot = 0;
  event    window_end_ev;
  bit      cap_in = 1'b0;
  int      cap_count = 0;
  int      cap_fate = 0;
  int      cap_side = -1;
  int      cap_slot = 0;

  function automatic void cap_abort();
    if (cap_in && cap_fate == FATE_WRITTEN) begin
      side_capturing[cap_side] = 1'b0;
      side_free_t[cap_side] = $realtime;
      side_margin[cap_side] = 0.0;
    end
    cap_in = 1'b0;
  endfunction

  function automatic void cap_sample(input bit first, input bit last, input int slot, input realtime t);
    if (afe_in_reset || t < afe_release_t + afe_period) begin
      cap_in = 1'b0;
      return;
    end
    if (t < afe_release_t + 4.0 * afe_period && first)
      fail("bench: window starts inside the afe reset release band");
    if (first) begin
      if (cap_in) window_error(cap_fate, cap_side, t);
      cap_in = 1'b1;
      cap_count = 1;
      cap_slot = slot;
      cap_fate = window_start(t, cap_side);
      if (cap_fate == FATE_DROPPED) count_event(ADDR_DROPPED, !core_in_reset && t > core_release_t + cycles(5));
      if (cap_fate == FATE_UNSURE) count_event(ADDR_DROPPED, 1'b0);
      if (last) begin
        window_error(cap_fate, cap_side, t);
        cap_in = 1'b0;
      end
      return;
    end
    if (!cap_in) return;
    cap_count++;
    if (last && cap_count != WINDOW || !last && cap_count == WINDOW) begin
      window_error(cap_fate, cap_side, t);
      cap_in = 1'b0;
    end else if (last) begin
      window_end(cap_slot, cap_fate, cap_side, t);
      cap_in = 1'b0;
      window_end_t = t;
      window_end_slot = cap_slot;
      -> window_end_ev;
    end
  endfunction

  // RESET STATE CHANGES
  function automatic void core_reset_assert();
    realtime t = $realtime;
    if (fq_pen.size() > 0) fail($sformatf("core reset cut a group of %0d frequency words", fq_pen.size()));
    fq_pen.delete();
    fq_word.delete();
    cand_q.delete();
    for (int s = 0; s < 2; s++)
      if (!sweep_sides && !side_capturing[s] && side_free_t[s] > t) begin
        if (side_free_t[s] - t < cycles(40)) fail("bench: core reset lands in a side handshake");
        side_held[s] = 1'b1;
      end
    core_in_reset = 1'b1;
    lost_maybe_t = NEVER;
    lost_sure_t = NEVER;
    lost_reset_t = t;
    ctrl_run = 1'b0;
    run_prev = 1'b0;
    run_change_lo = t;
    run_change_hi = t;
    ctrl_track = 1'b0;
    ctrl_pens = '0;
    thresh = 16'h0040;
    for (int p = 0; p < PENS; p++) begin
      freq_reg[p] = '0;
      hold_state[p] = 0;
      fill_freq[0][p] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      cnt_lo[i] = 0;
      cnt_hi[i] = 0;
    end
    report_q.delete();
    reports_pushed = 0;
    reports_popped = 0;
    burst_count = 0;
    store_valid = 1'b0;
  endfunction

  function automatic void core_reset_release();
    realtime t = $realtime;
    core_in_reset = 1'b0;
    core_release_t = t;
    core_free_t = t + cycles(700);
    for (int s = 0; s < 2; s++)
      if (side_held[s] && !sweep_sides) begin
        side_held[s] = 1'b0;
        count_event(ADDR_RETURNED, 1'b1);
        side_free_t[s] = t + cycles(34);
        side_margin[s] = cycles(26);
      end
  endfunction

  function automatic void afe_reset_assert();
    realtime t = $realtime;
    afe_in_reset = 1'b1;
    cap_abort();
    count_event(ADDR_DROPPED, 1'b0);
    count_event(ADDR_WINERR, 1'b0);
    for (int s = 0; s < 2; s++) begin
      side_capturing[s] = 1'b0;
      if (side_held[s]) begin
        side_held[s] = 1'b0;
        side_free_t[s] = t;
        side_margin[s] = 0.0;
      end
    end
    afe_ptr = 0;
    afe_ptr_known = 1'b1;
  endfunction

  function automatic void afe_reset_release();
    afe_in_reset = 1'b0;
    afe_release_t = $realtime;
  endfunction

  task automatic core_reset_pulse(input realtime width);
    core_rst_n = 1'b0;
    core_reset_assert();
    pause(width);
    core_rst_n = 1'b1;
    core_reset_release();
  endtask

  task automatic afe_reset_pulse(input realtime width);
    afe_rst_n = 1'b0;
    afe_reset_assert();
    pause(width);
    afe_rst_n = 1'b1;
    afe_reset_release();
  endtask

  // PEN SIGNALS
  logic [23:0] pen_word [PENS];
  real         pen_cycle [PENS];
  real         pen_amp [PENS];
  real         pen_tau [PENS];
  real         pen_profile [PENS][32];

  function automatic void setup_pens(input int silent);
    real x, y, d;
    for (int p = 0; p < PENS; p++) begin
      pen_word[p] = 24'(int'((0.045 + 0.058 * p) * 16777216.0) + urange(-20000, 20000));
      pen_cycle[p] = (real'(pen_word[p]) + real'(urange(-4000, 4000))) / 16777216.0;
      pen_amp[p] = (p == silent) ? 0.0 : real'(urange(120, 320));
      pen_tau[p] = real'(urange(25, 90));
      x = real'(urange(150, 1350)) / 100.0;
      y = real'(urange(150, 1350)) / 100.0;
      for (int c = 0; c < 32; c++) begin
        d = (c < 16) ? real'(c) - x : real'(c - 16) - y;
        pen_profile[p][c] = $exp(-d * d / 6.0) + 0.03;
      end
    end
  endfunction

  function automatic int new_window();
    int slot = win_next % SLOTS;
    real phase [PENS];
    real scale [PENS];
    real v;
    int f, c, q;
    win_next++;
    for (int p = 0; p < PENS; p++) begin
      phase[p] = real'($urandom % 1000) / 1000.0;
      scale[p] = pen_amp[p] * real'(urange(80, 120)) / 100.0;
    end
    for (int n = 0; n < WINDOW; n++) begin
      f = n / 32;
      c = n % 32;
      v = real'(urange(-3, 3));
      for (int p = 0; p < PENS; p++)
        if (scale[p] > 0.0)
          v += scale[p] * pen_profile[p][c] * $exp(-real'(f) / pen_tau[p])
               * $cos(6.283185307179586 * (pen_cycle[p] * real'(f) + phase[p] + 0.013 * c));
      q = $rtoi(v + ((v < 0.0) ? -0.5 : 0.5));
      if (q > 2047) q = 2047;
      if (q < -2048) q = -2048;
      win_samples[slot][n] = 12'(q);
    end
    return slot;
  endfunction

  // Overdriven windows exercise the clamp and the largest accumulator values.
  function automatic int loud_window();
    int slot = new_window();
    for (int n = 0; n < WINDOW; n++)
      win_samples[slot][n] = (win_samples[slot][n] < 0) ? 12'sh800 : 12'sh7FF;
    return slot;
  endfunction

  // A small offset on each channel and no pen. The mixer sums stay a few thousand, so the
  // lowest bits of every reference reach the phases in the store words.
  function automatic int offset_window();
    int slot = new_window();
    logic [11:0] level [32];
    for (int c = 0; c < 32; c++) level[c] = 12'(urange(-3, 3));
    for (int n = 0; n < WINDOW; n++) win_samples[slot][n] = level[n % 32];
    return slot;
  endfunction

  // A ring-up (rising) or a cut-off ring-down drives the decay field to its limits.
  function automatic int step_window(input bit rising);
    int slot = loud_window();
    for (int n = 0; n < WINDOW; n++)
      if (rising ? n < 48 * 32 : n >= 16 * 32) win_samples[slot][n] = '0;
    return slot;
  endfunction

  // AFE DRIVER
  // One process drives the sample port, and tests queue windows and idle stretches.
  bit afe_gaps = 1'b1;
  bit afe_hold = 1'b0;   // a test drives the sample port itself
  int afe_req_slot [$];
  int afe_req_error [$];
  int afe_req_len [$];
  int afe_requested = 0;
  int afe_finished = 0;

  // Drives at the current falling edge, so the sample is taken half a period later.
  function automatic void afe_put(input bit valid, input bit first, input bit last, input logic [11:0] data,
                                  input int slot);
    sample_valid <= valid;
    sample_first <= first;
    sample_last <= last;
    sample_data <= data;
    if (valid) cap_sample(first, last, slot, $realtime + afe_period / 2.0);
  endfunction

  function automatic void afe_put_idle();
    afe_put(1'b0, 1'(($urandom % 16) == 0), 1'(($urandom % 16) == 0), 12'($urandom), 0);
  endfunction

  // Error codes, with len where it applies
  //   -1 idle for len cycles     0 good window
  //    1 last marker at len       2 no last marker at the 2,048th sample
  //    3 first marker again after len samples
  //    4 both markers on one sample
  //    5 no first marker          6 last marker on the 2,049th sample
  initial begin
    int slot, error, len, total;
    bit first, last, started;
    forever begin
      @(negedge afe_clk);
      if (afe_hold) continue;
      if (afe_req_slot.size() == 0) begin
        afe_put_idle();
        continue;
      end
      slot = afe_req_slot.pop_front();
      error = afe_req_error.pop_front();
      len = afe_req_len.pop_front();
      if (error < 0) begin
        afe_put_idle();
        repeat (len - 1) begin
          @(negedge afe_clk);
          afe_put_idle();
        end
        afe_finished++;
        continue;
      end
      started = 1'b0;
      if (error == 3) begin
        for (int n = 0; n < len; n++) begin
          if (started) @(negedge afe_clk);
          afe_put(1'b1, n == 0, 1'b0, 12'($urandom), slot);
          started = 1'b1;
        end
      end
      total = (error == 1) ? len : (error == 6) ? WINDOW + 1 : (error == 4) ? 1 : WINDOW;
      for (int n = 0; n < total; n++) begin
        if (started) @(negedge afe_clk);
        started = 1'b1;
        if (afe_gaps && n > 0 && ($urandom % 64) == 0)
          repeat (urange(1, 3)) begin
            afe_put_idle();
            @(negedge afe_clk);
          end
        first = (n == 0) && (error != 5);
        last = (n == total - 1) && (error != 2);
        afe_put(1'b1, first, last, (n < WINDOW) ? win_samples[slot][n] : 12'($urandom), slot);
      end
      afe_finished++;
    end
  end

  task automatic afe_request(input int slot, input int error, input int len);
    int ticket = afe_requested;
    afe_requested++;
    afe_req_slot.push_back(slot);
    afe_req_error.push_back(error);
    afe_req_len.push_back(len);
    while (afe_finished <= ticket) @(negedge afe_clk);
  endtask

  task automatic send_window(input int slot, input int error, input int len);
    afe_request(slot, error, len);
  endtask

  task automatic afe_idle(input int count);
    afe_request(0, -1, count);
  endtask

  // Windows queued together follow each other with no idle cycle.
  task automatic send_good(input int count);
    int ticket = afe_requested + count - 1;
    for (int k = 0; k < count; k++) begin
      afe_requested++;
      afe_req_slot.push_back(new_window());
      afe_req_error.push_back(0);
      afe_req_len.push_back(0);
    end
    while (afe_finished <= ticket) @(negedge afe_clk);
  endtask

  // COIL BUS
  logic         coil_hist_valid [3];
  logic [127:0] coil_hist_data [3];
  int           coil_filled = 0;
  bit           coil_auto = 1'b1;   // cleared while a test mode drives the bus itself

  always @(negedge core_clk) begin
    if (!coil_auto) begin
      coil_filled = 0;
    end else begin
      if (checks_on && coil_filled >= 2) begin
        if (coil_out_valid !== coil_hist_valid[1] || coil_out_data !== coil_hist_data[1])
          fail($sformatf("coil_out %b/%h, expected %b/%h", coil_out_valid, coil_out_data,
                         coil_hist_valid[1], coil_hist_data[1]));
      end
      coil_hist_valid[1] = coil_hist_valid[0];
      coil_hist_data[1] = coil_hist_data[0];
      coil_hist_valid[0] = 1'($urandom % 2);
      coil_hist_data[0] = {$urandom, $urandom, $urandom, $urandom};
      coil_in_valid <= coil_hist_valid[0];
      coil_in_data <= coil_hist_data[0];
      if (coil_filled < 2) coil_filled++;
    end
  end

  // RESET LEVEL AT THE LAST EDGE
  always @(posedge core_clk) core_low_at_edge <= !core_rst_n;
  always @(posedge ring_clk) ring_low_at_edge <= !ring_rst_n;

  // BURST HANDLER
  function automatic void model_burst(input int slot, output logic [31:0] store[256],
                                      output logic [23:0] new_freq[PENS], output logic [63:0] report[PENS],
                                      output logic [PENS-1:0] skip);
    logic signed [11:0] samples [WINDOW];
    logic [23:0] fills [PENS];
    logic [23:0] regs [PENS];
    logic [PENS-1:0] present;
    int bank = burst_count % 2;
    for (int n = 0; n < WINDOW; n++) samples[n] = win_samples[slot][n];
    for (int p = 0; p < PENS; p++) begin
      fills[p] = fill_freq[bank][p];
      regs[p] = freq_reg[p];
      skip[p] = (hold_state[p] == 1) || (hold_state[p] == 2 && hold_bank[p] != bank);
    end
    process_burst(samples, fills, regs, skip, coef, ctrl_track, ctrl_pens, thresh, 8'(burst_count),
                  store, new_freq, report, present);
  endfunction

  function automatic bit words_match(input logic [23:0] new_freq[PENS]);
    int k = 0;
    for (int p = 0; p < PENS; p++)
      if (ctrl_pens[p]) begin
        if (k >= fq_pen.size()) return 1'b0;
        if (fq_pen[k] != p || fq_word[k] !== new_freq[p]) return 1'b0;
        k++;
      end
    return k == fq_pen.size();
  endfunction

  function automatic string words_text(input logic [23:0] new_freq[PENS]);
    string text = "expected";
    for (int p = 0; p < PENS; p++)
      if (ctrl_pens[p]) text = {text, $sformatf(" %0d:%06h", p, new_freq[p])};
    text = {text, ", seen"};
    for (int k = 0; k < fq_pen.size(); k++) text = {text, $sformatf(" %0d:%06h", fq_pen[k], fq_word[k])};
    return text;
  endfunction

  function automatic void accept_burst(input int slot, input logic [31:0] store[256],
                                       input logic [23:0] new_freq[PENS], input logic [63:0] report[PENS]);
    int bank = burst_count % 2;
    int next_bank;
    int enabled = $countones(ctrl_pens);
    int occupancy = reports_pushed - reports_popped;
    int latency = 0;

    if (win_maybe_returned[slot]) cnt_hi[ADDR_RETURNED]--;
    if (win_maybe_dropped[slot]) cnt_hi[ADDR_DROPPED]--;
    if (win_latency[slot]) begin
      latency = $rtoi((fq_t_last - win_t_last[slot]) / core_period + 0.999);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT) fail($sformatf("update latency %0d core cycles for window %0d", latency, slot));
    end
    $display("%0.1f ns: burst %0d from window %0d, %0d words, latency %0d", $realtime, burst_count, slot,
             fq_pen.size(), win_latency[slot] ? latency : -1);
    burst_count++;
    bursts_checked++;
    count_event(ADDR_BURSTS, 1'b1);
    for (int p = 0; p < PENS; p++) begin
      if (hold_state[p] == 2 && hold_bank[p] == bank) hold_state[p] = 0;
      freq_reg[p] = new_freq[p];
    end

    for (int i = 0; i < 256; i++) begin
      store_before[i] = store_valid ? store_now[i] : 'x;
      store_now[i] = store[i];
    end
    store_valid = 1'b1;
    judge_busy_reads();

    if (ready_mode == 1 && occupancy + enabled > FIFO_DEPTH - 6)
      fail("bench: report FIFO near full while report_ready is random");
    if (occupancy + enabled > FIFO_DEPTH) begin
      count_event(ADDR_RPTDROP, 1'b1);
      if (lost_maybe_t == NEVER) lost_maybe_t = $realtime;
      if (lost_sure_t == NEVER) lost_sure_t = $realtime + cycles(LOST_SETTLE);
    end else begin
      for (int p = 0; p < PENS; p++)
        if (ctrl_pens[p]) report_q.push_back(report[p]);
      reports_pushed += enabled;
    end

    // The fill of the next bank starts right after the words.
    next_bank = burst_count % 2;
    for (int p = 0; p < PENS; p++) begin
      fill_freq[next_bank][p] = freq_reg[p];
      if (hold_state[p] == 1) begin
        hold_state[p] = 2;
        hold_bank[p] = next_bank;
      end
    end
    core_free_t = $realtime + cycles(650);
    if (store_reads_per_burst > 0) begin
      store_read_req = store_reads_per_burst;
      store_read_deadline = $realtime + 4000.0;
    end
  endfunction

  function automatic void handle_words();
    logic [31:0] store [256];
    logic [23:0] new_freq [PENS];
    logic [63:0] report [PENS];
    logic [PENS-1:0] skip;
    int slot;
    if (fq_write_inflight) fail("bench: a FREQ write is in flight across an update");
    while (cand_q.size() > 0) begin
      slot = cand_q[0];
      model_burst(slot, store, new_freq, report, skip);
      if (words_match(new_freq)) begin
        void'(cand_q.pop_front());
        accept_burst(slot, store, new_freq, report);
        return;
      end
      if (win_certain[slot]) begin
        fail($sformatf("frequency words of window %0d (ended %0.1f ns, burst %0d): %s", slot,
                       win_t_last[slot], burst_count + 1, words_text(new_freq)));
        void'(cand_q.pop_front());
        accept_burst(slot, store, new_freq, report);
        return;
      end
      void'(cand_q.pop_front());
      if (win_maybe_returned[slot]) cnt_lo[ADDR_RETURNED]++;
      if (win_maybe_dropped[slot]) cnt_lo[ADDR_DROPPED]++;
    end
    fail($sformatf("%0d frequency words with no window to come from", fq_pen.size()));
  endfunction

  always @(negedge core_clk) begin
    if (checks_on) begin
      if (core_low_at_edge && (freq_valid !== 1'b0 || report_valid !== 1'b0))
        fail("freq_valid or report_valid high in core reset");
      if (freq_valid === 1'b1) begin
        if (fq_pen.size() == 0) fq_t_first = $realtime - core_period / 2.0;
        fq_pen.push_back(int'(freq_pen));
        fq_word.push_back(freq_word);
        fq_t_last = $realtime - core_period / 2.0;
      end else if (freq_valid !== 1'b0 && !core_low_at_edge) begin
        fail("freq_valid unknown");
      end else if (fq_pen.size() > 0) begin
        handle_words();
        fq_pen.delete();
        fq_word.delete();
      end
      if (cand_q.size() > 0 && $realtime > win_deadline[cand_q[0]] && fq_pen.size() == 0) begin
        if (win_certain[cand_q[0]])
          fail($sformatf("no frequency words for window %0d ended at %0.1f ns", cand_q[0], win_t_last[cand_q[0]]));
        if (win_maybe_returned[cand_q[0]]) cnt_lo[ADDR_RETURNED]++;
        if (win_maybe_dropped[cand_q[0]]) cnt_lo[ADDR_DROPPED]++;
        void'(cand_q.pop_front());
      end
    end
  end

  // REPORT PORT
  bit          rpt_waiting = 1'b0;
  logic [63:0] rpt_held = '0;

  // The ready chosen at a falling edge is the one that the next rising edge
  // samples, so a transfer is judged with it and the outputs seen now.
  bit next_ready;

  always @(negedge core_clk) begin
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = ($urandom % 4) != 0;
      2: next_ready = 1'b0;
      default: next_ready = ready_pops_left > 0;
    endcase
    if (checks_on && !core_low_at_edge) begin
      if (rpt_waiting && (report_valid !== 1'b1 || report_data !== rpt_held))
        fail($sformatf("report changed while stalled: %h to %b/%h", rpt_held, report_valid, report_data));
      if (report_valid === 1'b1 && next_ready) begin
        if (report_q.size() == 0) begin
          fail($sformatf("unexpected report %h", report_data));
        end else begin
          if (report_data !== report_q[0])
            fail($sformatf("report %h, expected %h", report_data, report_q[0]));
          void'(report_q.pop_front());
        end
        reports_popped++;
        if (ready_mode == 3 && ready_pops_left > 0) ready_pops_left--;
      end else if (report_valid !== 1'b0 && report_valid !== 1'b1) begin
        fail("report_valid unknown");
      end
      rpt_waiting = (report_valid === 1'b1) && !next_ready;
      rpt_held = report_data;
    end else begin
      rpt_waiting = 1'b0;
    end
    report_ready <= next_ready;
  end

  // REGISTER RING
  // One process drives the ring, and tests and monitors queue frames and wait for the answer.
  logic [7:0]  ring_out_q [$];
  realtime     ring_out_t0 = 0.0;
  bit          ring_cut = 1'b0;
  bit          ring_expect_idle = 1'b1;
  int          ring_byte = -1;
  event        ring_byte_ev;
  int          ring_requested = 0;
  int          ring_served = 0;
  logic [7:0]  rq_hop [16];
  logic [7:0]  rq_command [16];
  logic [15:0] rq_addr [16];
  logic [31:0] rq_data [16];
  int          rq_length [16];
  int          rq_expect [16];    // -1 raw, 0 refused, 1 accepted, 2 any outcome
  bit          rq_gapless [16];   // starts right after byte 20 of the frame before
  realtime     rq_t7 [16];
  realtime     rq_t16 [16];
  logic [31:0] rs_data [16];
  logic [7:0]  rs_status [16];

  // Times of the ring edges that take bytes 7 and 16 of the current frame.
  realtime     ring_t7 = 0.0;
  realtime     ring_t16 = 0.0;

  always @(negedge ring_clk) begin
    if (checks_on) begin
      if (ring_low_at_edge && ring_out_frame !== 1'b0) fail("ring_out_frame high in ring reset");
      if (ring_out_frame === 1'b1) begin
        if (ring_out_q.size() == 0) ring_out_t0 = $realtime;
        ring_out_q.push_back(ring_out_data);
        if (ring_expect_idle && !ring_cut) fail("ring_out_frame with no frame sent");
      end else if (ring_out_frame !== 1'b0 && !ring_low_at_edge) begin
        fail("ring_out_frame unknown");
      end
    end
  end

  function automatic void ring_put(input bit frame, input logic [7:0] data);
    ring_in_frame <= frame;
    ring_in_data <= data;
  endfunction

  // Bytes 16 to 19 of a taken frame may be replaced before a ring reset. After it the
  // rest of the frame comes through unchanged.
  function automatic bit cut_frame_ok(input logic [7:0] frame[21], input int length, input int start);
    int rest;
    bit ok;
    for (int kept = 0; kept <= length; kept++) begin
      rest = ring_out_q.size() - start - kept;
      if (rest < 0 || kept + rest > length) continue;
      ok = 1'b1;
      for (int j = 0; j < kept; j++)
        if (j < 16 && ring_out_q[start + j] !== ((j == 0) ? frame[0] - 8'd1 : frame[j])) ok = 1'b0;
      for (int j = 0; j < rest; j++)
        if (ring_out_q[start + kept + j] !== frame[length - rest + j]) ok = 1'b0;
      if (ok) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void ring_judge_frame(input int id, input logic [7:0] frame[21], input int start,
                                           input bit last, input bit cut);
    logic [31:0] rdata = '0;
    logic [7:0] status = 8'hFF;
    int length = rq_length[id];
    if (cut) begin
      if (!cut_frame_ok(frame, length, start))
        fail("ring bytes around a ring reset are neither forwarded nor the frame's own");
    end else if (ring_out_q.size() < start + length || last && ring_out_q.size() != start + length) begin
      fail($sformatf("ring frame of %0d bytes came out with %0d", length, ring_out_q.size() - start));
    end else begin
      if (ring_out_q[start] !== frame[0] - 8'd1)
        fail($sformatf("hop count %h forwarded as %h", frame[0], ring_out_q[start]));
      for (int i = 1; i < length; i++)
        if ((i < 16 || frame[0] != 0 || length < 21) && ring_out_q[start + i] !== frame[i])
          fail($sformatf("ring byte %0d changed from %h to %h", i, frame[i], ring_out_q[start + i]));
      if (frame[0] == 0 && length == 21) begin
        rdata = {ring_out_q[start + 16], ring_out_q[start + 17], ring_out_q[start + 18], ring_out_q[start + 19]};
        status = ring_out_q[start + 20];
        if (status[7:3] !== 5'd0) fail($sformatf("ring status %h", status));
      end
    end
    if (rq_expect[id] >= 0) judge_access(id, rdata, status, cut);
    rs_data[id] = rdata;
    rs_status[id] = status;
  endfunction

  initial begin
    logic [7:0] frames [4][21];
    int ids [4];
    int chained;
    realtime t0;
    int id;
    forever begin
      @(negedge ring_clk);
      if (ring_served == ring_requested) continue;
      ring_out_q.delete();
      ring_cut = 1'b0;
      ring_expect_idle = 1'b0;
      t0 = $realtime;
      chained = 0;
      do begin
        id = (ring_served + chained) % 16;
        ids[chained] = id;
        frames[chained][0] = rq_hop[id];
        frames[chained][1] = rq_command[id];
        frames[chained][2] = rq_addr[id][15:8];
        frames[chained][3] = rq_addr[id][7:0];
        frames[chained][4] = rq_data[id][31:24];
        frames[chained][5] = rq_data[id][23:16];
        frames[chained][6] = rq_data[id][15:8];
        frames[chained][7] = rq_data[id][7:0];
        for (int i = 8; i < 21; i++) frames[chained][i] = 8'($urandom);
        for (int i = 0; i < rq_length[id]; i++) begin
          if (i > 0 || chained > 0) @(negedge ring_clk);
          ring_put(1'b1, frames[chained][i]);
          ring_byte = i;
          if (i == 7) begin
            ring_t7 = $realtime + ring_period / 2.0;
            rq_t7[id] = ring_t7;
            ring_byte7(id);
          end
          if (i == 16) begin
            ring_t16 = $realtime + ring_period / 2.0;
            rq_t16[id] = ring_t16;
            if (rq_command[id][7] && rq_addr[id] == ADDR_CTRL) run_change_hi = ring_t16;
          end
          -> ring_byte_ev;
        end
        chained++;
      end while (chained < 4 && ring_served + chained < ring_requested
                 && rq_gapless[(ring_served + chained) % 16] && rq_length[id] == 21);
      @(negedge ring_clk);
      ring_put(1'b0, 8'($urandom));
      ring_byte = -1;
      repeat (2) @(negedge ring_clk);
      ring_expect_idle = 1'b1;
      if (!ring_cut && ring_out_q.size() > 0 && (ring_out_t0 - t0 - ring_period > 0.01 || t0 + ring_period - ring_out_t0 > 0.01))
        fail("ring bytes not forwarded one cycle later");
      for (int k = 0; k < chained; k++) begin
        ring_judge_frame(ids[k], frames[k], 21 * k, k == chained - 1, ring_cut);
        ring_served++;
      end
    end
  end

  task automatic ring_request(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] addr,
                              input logic [31:0] data, input int length, input int expect_ok,
                              output logic [31:0] rdata, output logic [7:0] status);
    int ticket = ring_requested;
    int id = ticket % 16;
    rq_gapless[id] = 1'b0;
    rq_hop[id] = hop;
    rq_command[id] = command;
    rq_addr[id] = addr;
    rq_data[id] = data;
    rq_length[id] = length;
    rq_expect[id] = expect_ok;
    ring_requested++;
    while (ring_served <= ticket) @(negedge ring_clk);
    rdata = rs_data[id];
    status = rs_status[id];
  endtask

  function automatic bit ring_idle();
    return ring_served == ring_requested;
  endfunction

  // Resets the ring node once byte index of the current frame has been driven, plus a fraction of a cycle.
  task automatic ring_reset_at(input int index, input real fraction, input realtime width);
    do @(ring_byte_ev); while (ring_byte != index && !(index > 20 && ring_byte == 20));
    if (index > 20) repeat (index - 20) @(negedge ring_clk);
    pause(ring_period * fraction);
    ring_cut = 1'b1;
    ring_rst_n = 1'b0;
    pause(width);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_at(input int index, input real fraction, input realtime width);
    do @(ring_byte_ev); while (ring_byte != index && !(index > 20 && ring_byte == 20));
    if (index > 20) repeat (index - 20) @(negedge ring_clk);
    pause(ring_period * fraction);
    core_reset_pulse(width);
  endtask

  // ADDRESS DECODE
  function automatic int addr_kind(input logic [15:0] addr);
    if (addr <= ADDR_THRESH) return 1;
    if (addr >= ADDR_FREQ && addr < ADDR_FREQ + PENS) return 2;
    if (addr >= ADDR_STORE && addr < ADDR_STORE + 256) return 3;
    if (addr >= ADDR_COEFL && addr < ADDR_COEFL + 256) return 4;
    if (addr >= ADDR_COEFH && addr < ADDR_COEFH + 256) return 5;
    return 0;
  endfunction

  function automatic bit read_only(input logic [15:0] addr);
    return addr_kind(addr) == 3 || addr_kind(addr) == 1 && addr != ADDR_CTRL && addr != ADDR_THRESH;
  endfunction

  function automatic logic [31:0] writable_bits(input logic [15:0] addr);
    if (addr == ADDR_CTRL) return {8'h00, 8'(PENS == 8 ? 8'hFF : (1 << PENS) - 1), 14'h0, 2'b11};
    if (addr == ADDR_THRESH) return 32'h0000FFFF;
    if (addr_kind(addr) == 2) return 32'h00FFFFFF;
    return '0;
  endfunction

  // Expected read value. Known is 0 where the bench cannot tell, and counters give a range.
  function automatic void expected_read(input logic [15:0] addr, output logic [31:0] value, output bit known,
                                        output int lo, output int hi);
    int row;
    known = 1'b1;
    lo = -1;
    hi = -1;
    value = '0;
    case (addr_kind(addr))
      1: begin
        case (addr)
          ADDR_ID: value = ID_VALUE;
          ADDR_CTRL: value = {8'h00, 8'(ctrl_pens), 14'h0, ctrl_track, ctrl_run};
          ADDR_STATUS: known = 1'b0;
          ADDR_THRESH: value = {16'h0, thresh};
          default: begin
            lo = cnt_lo[addr];
            hi = cnt_hi[addr];
          end
        endcase
      end
      2: value = {8'h00, freq_reg[addr - ADDR_FREQ]};
      3: begin
        value = store_now[addr - ADDR_STORE];
        known = store_valid;
      end
      4: begin
        row = addr - ADDR_COEFL;
        value = coef[row][31:0];
        known = coefl_known[row];
      end
      5: begin
        row = addr - ADDR_COEFH;
        value = coef[row][63:32];
        known = coefh_known[row];
      end
      default: value = '0;
    endcase
  endfunction

  function automatic void apply_write(input logic [15:0] addr, input logic [31:0] data);
    int row;
    case (addr_kind(addr))
      1: begin
        if (addr == ADDR_CTRL) begin
          ctrl_run = data[0];
          ctrl_track = data[1];
          ctrl_pens = data[16 +: PENS];
        end
        if (addr == ADDR_THRESH) thresh = data[15:0];
      end
      2: begin
        freq_reg[addr - ADDR_FREQ] = data[23:0];
        hold_state[addr - ADDR_FREQ] = 1;
      end
      4: begin
        row = addr - ADDR_COEFL;
        coef[row][31:0] = data;
        coefl_known[row] = 1'b1;
      end
      5: begin
        row = addr - ADDR_COEFH;
        coef[row][63:32] = data;
        coefh_known[row] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // A CTRL write moves the run level from byte 7, and a FREQ write is in flight until the answer.
  function automatic void ring_byte7(input int id);
    if (!rq_command[id][7] || rq_hop[id] != 0 || rq_length[id] < 21) return;
    if (rq_addr[id] == ADDR_CTRL) begin
      run_prev = ctrl_run;
      ctrl_run = rq_data[id][0];
      run_change_lo = ring_t7;
      run_change_hi = NEVER;
    end
    if (addr_kind(rq_addr[id]) == 2) fq_write_inflight = 1'b1;
  endfunction

  // Judges the answer of one access against the bench view, and applies writes that took effect.
  function automatic void judge_access(input int id, input logic [31:0] rdata, input logic [7:0] status,
                                       input bit cut);
    logic [15:0] addr = rq_addr[id];
    logic [31:0] data = rq_data[id];
    bit write = rq_command[id][7];
    int expect_ok = rq_expect[id];
    logic [31:0] value;
    bit known;
    int lo, hi;
    bit bad;
    bad = addr_kind(addr) == 0;
    if (cut) begin
      ;
    end else if (status === ST_ACCEPTED || bad && status === (ST_ACCEPTED | ST_BAD)) begin
      if (expect_ok == 0) fail($sformatf("access to %h accepted, status %h", addr, status));
      if (bad != status[1]) fail($sformatf("bad address bit %b for %h", status[1], addr));
      if (write) begin
        value = (bad || read_only(addr) || addr_kind(addr) >= 4) ? '0 : data & writable_bits(addr);
        if (rdata !== value) fail($sformatf("write to %h answered %h, expected %h", addr, rdata, value));
        apply_write(addr, data);
      end else begin
        expected_read(addr, value, known, lo, hi);
        if (addr == ADDR_STATUS) judge_status(id, rdata);
        if (lo >= 0) begin
          if (int'(rdata) < lo || int'(rdata) > hi)
            fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, rdata, lo, hi));
        end else if (known && rdata !== value) begin
          fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
        end
      end
    end else if (status === 8'h00 || status === ST_LATE) begin
      if (expect_ok == 1) fail($sformatf("access to %h not accepted, status %h", addr, status));
      if (rdata !== '0) fail($sformatf("refused access to %h returned data %h", addr, rdata));
    end else begin
      fail($sformatf("access to %h gave status %h", addr, status));
    end
    if (write && addr == ADDR_CTRL && status !== ST_ACCEPTED && status !== ST_LATE) ctrl_run = run_prev;
    if (write && addr_kind(addr) == 2) fq_write_inflight = 1'b0;
    if (write && addr == ADDR_STATUS && data[4] && (status === ST_ACCEPTED || status === ST_LATE || cut))
      lost_cleared(id, status === ST_ACCEPTED && !cut);
  endfunction

  // The access is taken in the core between bytes 7 and 16 of its frame.
  function automatic void judge_status(input int id, input logic [31:0] rdata);
    if (rdata[31:5] !== '0) fail($sformatf("STATUS %h has unused bits set", rdata));
    if (rq_t7[id] < lost_reset_t) return;
    if (rq_t16[id] < lost_maybe_t && rdata[4] !== 1'b0)
      fail($sformatf("STATUS %h with reports_lost set and no reports dropped", rdata));
    if (rq_t7[id] > lost_sure_t && rdata[4] !== 1'b1)
      fail($sformatf("STATUS %h with reports_lost clear after a burst's reports were dropped", rdata));
  endfunction

  // A clear that may meet a pending drop, or may not have taken effect, leaves the flag unknown
  // until the next drop or clear.
  function automatic void lost_cleared(input int id, input bit certain);
    if (lost_maybe_t > rq_t16[id]) return;
    if (certain && lost_sure_t < rq_t7[id]) lost_maybe_t = NEVER;
    lost_sure_t = NEVER;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input int expect_ok,
                            output logic [31:0] rdata, output logic [7:0] status);
    ring_request(8'h00, write ? 8'h80 : 8'h00, addr, data, 21, expect_ok, rdata, status);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [7:0] status;
    reg_access(1'b1, addr, data, 1, rdata, status);
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] rdata;
    logic [7:0] status;
    reg_access(1'b0, addr, '0, 1, rdata, status);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic [7:0] status;
    reg_access(1'b0, addr, '0, 1, rdata, status);
  endtask

  // The caller judges the value, so only the status is checked here.
  task automatic reg_read_raw(input logic [15:0] addr, output logic [31:0] rdata);
    logic [7:0] status;
    ring_request(8'h00, 8'h00, addr, '0, 21, -1, rdata, status);
    if (status !== ST_ACCEPTED) fail($sformatf("read of %h not accepted, status %h", addr, status));
  endtask

  // Writes after a core reset are repeated until the ring node sees the core out of reset.
  task automatic reg_write_retry(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [7:0] status;
    int attempt = 0;
    status = 8'h00;
    while (status !== ST_ACCEPTED && attempt < 8) begin
      reg_access(1'b1, addr, data, 2, rdata, status);
      if (status === ST_LATE) fail("bench: late status after a core reset");
      attempt++;
    end
    if (status !== ST_ACCEPTED) fail($sformatf("write to %h never accepted", addr));
  endtask

  // Reads of consecutive addresses in frames that follow each other with no gap.
  task automatic reg_check_gapless(input logic [15:0] first, input int count);
    int ticket = ring_requested;
    int id;
    for (int k = 0; k < count; k++) begin
      ticket = ring_requested;
      id = ticket % 16;
      rq_gapless[id] = k > 0;
      rq_hop[id] = 8'h00;
      rq_command[id] = 8'h00;
      rq_addr[id] = first + 16'(k);
      rq_data[id] = '0;
      rq_length[id] = 21;
      rq_expect[id] = 1;
      ring_requested++;
    end
    while (ring_served <= ticket) @(negedge ring_clk);
  endtask

  task automatic check_registers();
    reg_check_gapless(ADDR_ID, 3);
    reg_check(ADDR_THRESH);
    reg_check_gapless(ADDR_BURSTS, 3);
    reg_check_gapless(ADDR_RETURNED, 2);
    for (int p = 0; p < PENS; p += 4) reg_check_gapless(ADDR_FREQ + 16'(p), (PENS - p < 4) ? PENS - p : 4);
  endtask

  task automatic check_status_idle();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[3:0] !== 4'h0) fail($sformatf("STATUS %h when idle", value));
  endtask

  task automatic check_lost(input bit expected);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[4] !== expected) fail($sformatf("STATUS %h, reports_lost should read %b", value, expected));
  endtask

  // CONFIGURATION
  task automatic load_coef(input bit full_curve);
    logic [31:0] value;
    int seg_count = full_curve ? 8 : 1;
    for (int c = 0; c < 32; c++) reg_write(ADDR_COEFL + 16'(c), {16'($urandom), 16'(urange(96, 400))});
    for (int p = 0; p < PENS; p++) begin
      value[23:0] = pen_word[p] - 24'(urange(0, 30000));
      value[28:24] = full_curve ? 5'(urange(9, 13)) : 5'd31;
      value[31:29] = 3'($urandom);
      reg_write(ADDR_COEFL + 16'(32 + p), value);
      for (int seg = 0; seg < seg_count; seg++)
        reg_write(ADDR_COEFL + 16'(64 + 8 * p + seg), {4'($urandom), 16'($urandom), 12'(urange(0, 3000))});
    end
  endtask

  task automatic start_pens(input logic [PENS-1:0] pens, input bit track);
    reg_write(ADDR_THRESH, {16'($urandom), 16'(urange(300, 2500))});
    for (int p = 0; p < PENS; p++) reg_write(ADDR_FREQ + 16'(p), {8'($urandom), pen_word[p]});
    reg_write(ADDR_CTRL, {8'($urandom), 8'(pens), 14'($urandom), track, 1'b1});
  endtask

  task automatic power_up(input realtime width);
    pause(1.0);
    core_rst_n = 1'b0;
    afe_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_assert();
    afe_reset_assert();
    pause(width);
    core_rst_n = 1'b1;
    afe_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_release();
    afe_reset_release();
    checks_on = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // Waits until every expected word and report has come out.
  task automatic drain();
    int guard = 0;
    while ((cand_q.size() > 0 || report_q.size() > 0 || !ring_idle()) && guard < 20000) begin
      @(negedge core_clk);
      guard++;
    end
    if (cand_q.size() > 0) fail("windows still waiting for frequency words at the end");
    if (report_q.size() > 0) fail($sformatf("%0d reports never came out", report_q.size()));
  endtask

  // STORE READS AFTER EACH BURST
  always @(negedge ring_clk) begin
    logic [31:0] value;
    int index;
    if (store_read_req > 0 && ring_idle()) begin
      store_read_req--;
      index = int'($urandom % 256);
      reg_read_raw(ADDR_STORE + 16'(index), value);
      if ($realtime < store_read_deadline && value !== store_now[index])
        fail($sformatf("STORE %0d reads %h, expected %h", index, value, store_now[index]));
    end
  end

  // STORE reads while the estimator writes give the old or the new word.

  task automatic store_read_busy();
    logic [31:0] value;
    int index = int'($urandom % 256);
    reg_read_raw(ADDR_STORE + 16'(index), value);
    busy_index.push_back(index);
    busy_value.push_back(value);
  endtask

  function automatic void judge_busy_reads();
    for (int k = 0; k < busy_index.size(); k++)
      if (busy_value[k] !== store_now[busy_index[k]] && busy_value[k] !== store_before[busy_index[k]])
        fail($sformatf("STORE %0d read while busy gave %h, neither %h nor %h", busy_index[k], busy_value[k],
                       store_before[busy_index[k]], store_now[busy_index[k]]));
    busy_index.delete();
    busy_value.delete();
  endfunction

  task automatic status_while_mixing(input realtime t_last);
    logic [31:0] value;
    while ($realtime < t_last + cycles(300)) @(negedge core_clk);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h while mixing", value));
  endtask

  // Reads of known u_coef rows, and writes of the value that a row already holds, in gapless groups
  // of four. Half of them go to the gain rows that the tracker reads once per channel.
  task automatic coef_stream(input int count);
    int ticket = ring_requested;
    int id, row;
    bit write;
    for (int k = 0; k < count; k++) begin
      while (ring_requested - ring_served >= 8) @(negedge ring_clk);
      do begin
        row = ($urandom % 2) ? urange(0, 31) : urange(0, 255);
      end while (!coefl_known[row]);
      write = ($urandom % 3) == 0;
      ticket = ring_requested;
      id = ticket % 16;
      rq_gapless[id] = (k % 4) != 0;
      rq_hop[id] = 8'h00;
      rq_command[id] = write ? 8'h80 : 8'h00;
      rq_addr[id] = ADDR_COEFL + 16'(row);
      rq_data[id] = write ? coef[row][31:0] : '0;
      rq_length[id] = 21;
      rq_expect[id] = 1;
      ring_requested++;
    end
    while (ring_served <= ticket) @(negedge ring_clk);
  endtask

  // SEQUENCES
  task automatic traffic(input int count);
    send_good(count);
  endtask

  task automatic test_workload();
    setup_pens(urange(0, PENS - 1));
    power_up(200.0);
    ready_mode = 1;
    check_registers();
    check_status_idle();
    reg_check(16'h0009);
    reg_check(16'h0018);
    reg_check(16'h1100);
    reg_check(16'h2200);
    reg_check(16'hFFFF);
    reg_write(16'h0030, 32'h12345678);
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_BURSTS, 32'h1);
    reg_write(ADDR_STORE + 16'd5, 32'hA5A5A5A5);
    reg_check(ADDR_ID);
    fork
      begin
        load_coef(1'b1);
        for (int r = 0; r < 4; r++) reg_write(ADDR_COEFH + 16'(r), $urandom);
        for (int r = 0; r < 4; r++) reg_check(ADDR_COEFH + 16'(r));
        for (int r = 30; r < 34; r++) reg_check(ADDR_COEFL + 16'(r));
      end
      traffic(2);
    join
    while (cand_q.size() > 0) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    check_registers();
    store_reads_per_burst = 3;
    start_pens({PENS{1'b1}}, 1'b1);
    fork
      traffic(5);
      begin
        while (bursts_checked < 1) @(negedge core_clk);
        reg_check(ADDR_BURSTS);
      end
    join
    // retune between bursts
    while (cand_q.size() > 0) @(negedge core_clk);
    reg_write(ADDR_THRESH, 32'(urange(200, 3000)));
    reg_write(ADDR_CTRL, {8'h00, 8'hFF & ~(8'h1 << urange(0, 7)), 14'h0, 2'b11});
    reg_write(ADDR_FREQ + 16'd3, 32'(pen_word[3] + 24'd1500));
    fork
      traffic(5);
      begin
        while (bursts_checked < 8) @(negedge core_clk);
        while (cand_q.size() == 0) @(negedge core_clk);
        status_while_mixing(win_t_last[cand_q[0]]);
      end
    join
    drain();
    store_reads_per_burst = 0;
    repeat (200) @(negedge core_clk);
    check_registers();
  endtask

  task automatic test_reset_core();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(3);
    // reset in the middle of the third burst while the fourth window is captured
    fork
      traffic(1);
      begin
        pause(cycles(500));
        core_reset_pulse(200.0);
        reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
        reg_check(ADDR_RETURNED);
      end
    join
    traffic(1);
    drain();
    check_registers();
    lose_reports();
    // quiet reset with a refused frame inside, then a frame and a window at once
    repeat (50) @(negedge core_clk);
    fork
      core_reset_pulse(1500.0);
      begin
        pause(200.0);
        begin
          logic [31:0] rdata;
          logic [7:0] status;
          reg_access(1'b0, ADDR_ID, '0, 0, rdata, status);
        end
      end
    join
    fork
      begin
        reg_check_gapless(ADDR_ID, 3);
        reg_write(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
      end
      traffic(2);
    join
    drain();
    check_registers();
  endtask

  task automatic test_reset_afe();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    // windows 0 to 2 go to sides 0, 1 and 0, and the reset hits window 3 while side 0 is mixed
    traffic(3);
    fork
      send_window(new_window(), 0, 0);
      begin
        pause(1500.0);
        afe_reset_pulse(200.0);
      end
    join
    traffic(1);
    drain();
    check_registers();
    // a window from the first afe edge after the reset is lost in the synchronizer, and
    // reports_lost holds through the reset
    lose_reports();
    traffic(1);
    pause(cycles(100));
    afe_rst_n = 1'b0;
    afe_reset_assert();
    pause(160.0);
    @(posedge afe_clk);
    pause(0.5);
    afe_rst_n = 1'b1;
    afe_reset_release();
    fork
      send_window(new_window(), 0, 0);
      reg_check_gapless(ADDR_ID, 3);
    join
    traffic(1);
    // side 0 is still mixed when a window starts right after the synchronizer
    pause(cycles(100));
    afe_reset_pulse(160.0);
    repeat (5) @(negedge afe_clk);
    traffic(2);
    drain();
    check_registers();
  endtask

  task automatic test_reset_ring();
    logic [31:0] rdata;
    logic [7:0] status;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] addr;
    logic [31:0] value;
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 0;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(1);
    drain();
    lose_reports();

    // A STATUS read whose first byte is taken by the first ring edge after a ring reset. The node
    // may still be in reset then and pass the frame unanswered, but the frames behind it must be
    // answered.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      ring_request(8'h00, 8'h00, ADDR_STATUS, '0, 21, -1, rdata, status);
      begin
        do @(ring_byte_ev); while (ring_byte != 0);
        pause(0.25 * ring_period);
        ring_cut = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    if (status === ST_ACCEPTED && rdata !== 32'h10)
      fail($sformatf("STATUS %h in the first ring cycle after a ring reset", rdata));
    reg_check_gapless(ADDR_ID, 3);

    // ring reset at each cycle of a write frame
    for (int i = 0; i < 23; i++) begin
      case (i % 3)
        0: addr = ADDR_THRESH;
        1: addr = ADDR_COEFL + 16'(130 + i);
        default: addr = ADDR_COEFH + 16'(130 + i);
      endcase
      if (addr_kind(addr) >= 4) reg_write(addr, $urandom);
      reg_read_raw(addr, old_value);
      new_value = $urandom;
      if (addr == ADDR_THRESH) new_value[31:16] = '0;
      fork
        ring_request(8'h00, 8'h80, addr, new_value, 21, -1, rdata, status);
        ring_reset_at(i, real'(urange(0, 40)) / 100.0, 160.0 + real'(urange(0, 40)));
      join
      repeat (4) @(negedge ring_clk);
      reg_read_raw(addr, value);
      if (i <= 7 && value !== old_value)
        fail($sformatf("ring reset at byte %0d: write took effect", i));
      if (i >= 10 && value !== new_value)
        fail($sformatf("ring reset at byte %0d: held request lost (%h, expected %h)", i, value, new_value));
      if (value !== old_value && value !== new_value)
        fail($sformatf("ring reset at byte %0d: %h is neither old nor new", i, value));
      if (value === new_value) apply_write(addr, new_value);
    end
    check_registers();
    // ring reset at each cycle of a read, which must leave the register and the next access alone
    for (int i = 0; i < 23; i++) begin
      case (i % 3)
        0: addr = ADDR_THRESH;
        1: addr = ADDR_COEFL + 16'(100 + i);
        default: addr = ADDR_COEFH + 16'(100 + i);
      endcase
      if (addr_kind(addr) >= 4) reg_write(addr, $urandom);
      fork
        ring_request(8'h00, 8'h00, addr, '0, 21, -1, rdata, status);
        ring_reset_at(i, real'(urange(0, 40)) / 100.0, 160.0);
      join
      repeat (4) @(negedge ring_clk);
      reg_check(addr);
    end
    // frames for other nodes, frames cut short and a ring reset inside a read
    ring_request(8'h01, 8'h80, ADDR_THRESH, 32'h7777, 21, -1, rdata, status);
    ring_request(8'hFF, 8'h00, ADDR_ID, 32'h0, 21, -1, rdata, status);
    ring_request(8'h00, 8'h80, ADDR_THRESH, 32'h5555, 6, -1, rdata, status);
    ring_request(8'h00, 8'h80, ADDR_COEFL + 16'd200, 32'h5555, 3, -1, rdata, status);
    fork
      ring_request(8'h00, 8'h00, ADDR_STATUS, 32'h0, 21, -1, rdata, status);
      ring_reset_at(11, 0.3, 200.0);
    join
    repeat (3) @(negedge ring_clk);
    check_registers();
    for (int r = 130; r < 154; r++) begin
      if (coefl_known[r]) reg_check(ADDR_COEFL + 16'(r));
      if (coefh_known[r]) reg_check(ADDR_COEFH + 16'(r));
    end
    // the ring keeps working next to traffic
    fork
      traffic(2);
      for (int k = 0; k < 20; k++) reg_check(ADDR_COEFL + 16'(urange(0, 39)));
    join
    drain();
    check_registers();
  endtask

  task automatic test_reset_all();
    logic [31:0] rdata;
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] addr;
    setup_pens(-1);
    power_up(160.0);
    ready_mode = 1;
    check_registers();
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(2);
    drain();
    // all three resets at once, in the middle of a window
    fork
      send_window(new_window(), 0, 0);
      begin
        pause(4000.0);
        core_rst_n = 1'b0;
        afe_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_reset_assert();
        afe_reset_assert();
        pause(160.0);
        core_rst_n = 1'b1;
        afe_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_reset_release();
        afe_reset_release();
      end
    join
    repeat (3) @(negedge ring_clk);
    check_registers();
    // core reset at each cycle of a ring write to an unused u_coef row
    for (int i = 0; i < 28; i++) begin
      addr = ADDR_COEFL + 16'(160 + i);
      reg_read_raw(addr, old_value);
      new_value = $urandom;
      fork
        ring_request(8'h00, 8'h80, addr, new_value, 21, -1, rdata, status);
        core_reset_at(i, real'(urange(0, 60)) / 100.0, (i % 2 == 1) ? 400.0 : 160.0);
      join
      repeat (2) @(negedge ring_clk);
      reg_read_raw(addr, value);
      if (status === ST_ACCEPTED && value !== new_value)
        fail($sformatf("core reset at ring byte %0d: accepted write lost", i));
      if (status === 8'h00 && value !== old_value)
        fail($sformatf("core reset at ring byte %0d: refused write took effect", i));
      if (value !== old_value && value !== new_value)
        fail($sformatf("core reset at ring byte %0d: row reads %h", i, value));
      if (i % 2 == 1 && i <= 3 && status !== 8'h00) fail($sformatf("core reset at ring byte %0d: status %h", i, status));
      if (i >= 21 && status !== ST_ACCEPTED) fail($sformatf("core reset at ring byte %0d: status %h", i, status));
      if (status !== 8'h00 && status !== ST_ACCEPTED && status !== ST_LATE)
        fail($sformatf("core reset at ring byte %0d: status %h", i, status));
      if (status !== 8'h00 && status !== ST_ACCEPTED && rdata !== '0)
        fail($sformatf("core reset at ring byte %0d: late access returned %h", i, rdata));
      apply_write(addr, value);
    end
    for (int i = 0; i < 28; i++) reg_check(ADDR_COEFL + 16'(160 + i));
    check_registers();
    // core reset at each cycle of a ring read of a u_coef row
    for (int i = 0; i < 28; i++) begin
      addr = ADDR_COEFL + 16'(160 + i);
      fork
        ring_request(8'h00, 8'h00, addr, '0, 21, -1, rdata, status);
        core_reset_at(i, real'(urange(0, 60)) / 100.0, (i % 2 == 1) ? 400.0 : 160.0);
      join
      repeat (2) @(negedge ring_clk);
      if (status === ST_ACCEPTED && rdata !== coef[160 + i][31:0])
        fail($sformatf("core reset at ring byte %0d: read gave %h, expected %h", i, rdata, coef[160 + i][31:0]));
      if (status !== ST_ACCEPTED && rdata !== '0)
        fail($sformatf("core reset at ring byte %0d: read not accepted returned %h", i, rdata));
      if (status !== 8'h00 && status !== ST_ACCEPTED && status !== ST_LATE)
        fail($sformatf("core reset at ring byte %0d: read status %h", i, status));
      if (i % 2 == 1 && i <= 3 && status !== 8'h00) fail($sformatf("core reset at ring byte %0d: read status %h", i, status));
      if (i >= 21 && status !== ST_ACCEPTED) fail($sformatf("core reset at ring byte %0d: read status %h", i, status));
      reg_check(addr);
    end
    check_registers();
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(2);
    drain();
    check_registers();
  endtask

  task automatic test_window_errors();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(1);
    send_window(new_window(), 1, WINDOW - 1);
    traffic(1);
    send_window(new_window(), 1, 37);
    send_window(new_window(), 2, 0);
    afe_idle(20);
    send_window(new_window(), 6, 0);
    traffic(1);
    send_window(new_window(), 3, 900);
    send_window(new_window(), 4, 0);
    send_window(new_window(), 5, 0);
    traffic(1);
    send_window(loud_window(), 0, 0);
    send_window(step_window(1'b1), 0, 0);
    send_window(step_window(1'b0), 0, 0);
    drain();
    check_registers();
  endtask

  task automatic test_report_drop();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 2;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(4);
    while (cand_q.size() > 0) @(negedge core_clk);
    repeat (LOST_SETTLE) @(negedge core_clk);
    reg_check(ADDR_RPTDROP);

    // reports_lost holds through a STATUS write without bit 4 and clears with it
    check_lost(1'b1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFEF);
    check_lost(1'b1);
    check_registers();
    reg_write(ADDR_STATUS, 32'h0000_0010);
    check_lost(1'b0);
    check_registers();

    // eight free entries take a burst of eight exactly
    ready_pops_left = 8;
    ready_mode = 3;
    while (ready_pops_left > 0) @(negedge core_clk);
    ready_mode = 2;
    traffic(1);
    while (cand_q.size() > 0) @(negedge core_clk);
    repeat (LOST_SETTLE) @(negedge core_clk);
    check_lost(1'b0);
    ready_pops_left = 1;
    ready_mode = 3;
    while (ready_pops_left > 0) @(negedge core_clk);
    ready_mode = 2;
    traffic(1);
    while (cand_q.size() > 0) @(negedge core_clk);
    repeat (LOST_SETTLE) @(negedge core_clk);
    reg_check(ADDR_RPTDROP);
    check_lost(1'b1);
    ready_mode = 0;
    traffic(2);
    drain();
    check_registers();
  endtask

  task automatic test_ring_collide();
    int pen;
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    for (int b = 0; b < 6; b++) begin
      fork
        send_good(1);
        begin
          // FREQ write and reads while the window is mixed
          while (cand_q.size() == 0) @(negedge core_clk);
          pause(cycles(100));
          pen = urange(0, PENS - 1);
          if (b % 2 == 0) reg_write(ADDR_FREQ + 16'(pen), 32'(pen_word[pen] + 24'(urange(-3000, 3000))));
          for (int k = 0; k < 6; k++) begin
            if (k % 2 == 1) reg_check(ADDR_COEFL + 16'(urange(0, 39)));
            else if (b > 0) store_read_busy();
            else reg_check(ADDR_COEFL + 16'(64 + 8 * urange(0, PENS - 1)));
          end
          reg_write(ADDR_COEFL + 16'(urange(200, 255)), $urandom);
          while (cand_q.size() > 0) coef_stream(4);
          coef_stream(4);
        end
      join
      if (b == 3) begin
        // a write while the next bank is filled
        while (cand_q.size() > 0) @(negedge core_clk);
        pause(cycles(60));
        reg_write(ADDR_FREQ + 16'd5, 32'(pen_word[5]));
      end
    end
    store_reads_per_burst = 6;
    traffic(2);
    drain();
    store_reads_per_burst = 0;
    for (int r = 200; r < 256; r++) if (coefl_known[r]) reg_check(ADDR_COEFL + 16'(r));
    check_registers();
  endtask

  // TEST MODES
  // Selects are changed in shift with scan_clk held low. In the layout the
  // shift contents are chain data, so only capture results are judged.
  task automatic occ_pattern(input bit core_sel);
    logic [128:0] word [3];
    logic [128:0] expected;
    for (int k = 0; k < 3; k++) word[k] = {1'($urandom), $urandom, $urandom, $urandom, $urandom};

    // shift
    test_occ_core = core_sel;
    test_occ_afe = !core_sel;
    @(negedge core_clk);
    {coil_in_valid, coil_in_data} <= word[0];
    scan_hold = 1'b0;
    repeat (4) @(negedge scan_clk);
    scan_hold = 1'b1;

    // capture
    @(negedge core_clk);
    {coil_in_valid, coil_in_data} <= word[1];
    repeat (4) @(negedge core_clk);
    expected = core_sel ? word[1] : {coil_out_valid, coil_out_data};
    scan_en = 1'b0;
    repeat (20) @(negedge core_clk);
    if ({coil_out_valid, coil_out_data} !== expected)
      fail($sformatf("coil_out %h after capture with test_occ_core %b, expected %h",
                     {coil_out_valid, coil_out_data}, core_sel, expected));

    // A third pulse would take the new word.
    {coil_in_valid, coil_in_data} <= word[2];
    repeat (20) @(negedge core_clk);
    if ({coil_out_valid, coil_out_data} !== expected)
      fail($sformatf("coil_out %h moved after the capture pulses, expected %h",
                     {coil_out_valid, coil_out_data}, expected));
    scan_en = 1'b1;
  endtask

  // In capture the ring node runs on scan_clk and forwards a frame for another node.
  task automatic ring_on_scan();
    logic [7:0] frame [21];
    logic [7:0] expected;
    for (int i = 0; i < 21; i++) frame[i] = 8'($urandom);
    frame[0] = 8'(urange(2, 255));
    scan_en = 1'b0;
    scan_hold = 1'b0;
    @(negedge scan_clk);
    ring_rst_n = 1'b0;
    repeat (5) begin
      @(negedge scan_clk);
      if (ring_out_frame !== 1'b0) fail("ring_out_frame high in ring reset in test mode");
    end
    ring_rst_n = 1'b1;
    repeat (2) @(negedge scan_clk);
    for (int i = 0; i <= 22; i++) begin
      if (i > 0) begin
        expected = (i == 1) ? frame[0] - 8'd1 : frame[i - 1];
        if (i <= 21 && (ring_out_frame !== 1'b1 || ring_out_data !== expected))
          fail($sformatf("ring byte %0d on scan_clk came out as %b/%h, expected %h", i - 1,
                         ring_out_frame, ring_out_data, expected));
        if (i == 22 && ring_out_frame !== 1'b0) fail("ring_out_frame still high after the frame");
      end
      ring_put(i < 21, (i < 21) ? frame[i] : 8'($urandom));
      @(negedge scan_clk);
    end
  endtask

  task automatic test_occ();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    reg_write(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b00});
    reg_check(ADDR_CTRL);
    repeat (10) @(negedge ring_clk);

    // enter shift with every clock low
    checks_on = 1'b0;
    coil_auto = 1'b0;
    @(negedge scan_clk);
    scan_hold = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    occ_pattern(1'b1);
    occ_pattern(1'b0);
    occ_pattern(1'b1);
    ring_on_scan();

    // back to the functional mode
    @(negedge scan_clk);
    scan_hold = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_core = 1'b0;
    test_occ_afe = 1'b0;
    scan_hold = 1'b0;
    coil_auto = 1'b1;
    power_up(200.0);
    reg_check(ADDR_ID);
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    reg_check(ADDR_CTRL);

    // Bank 0 was filled before the FREQ writes, so the offset window goes second.
    traffic(1);
    afe_request(offset_window(), 0, 0);
    while (cand_q.size() > 0) @(negedge core_clk);
    for (int i = 0; i < 256; i += 4) reg_check_gapless(ADDR_STORE + 16'(i), 4);
    drain();
    check_registers();
  endtask

  task automatic test_long_core_reset();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(2);
    drain();
    // three windows during the reset, released in the middle of the third
    core_rst_n = 1'b0;
    core_reset_assert();
    traffic(2);
    fork
      send_good(1);
      begin
        pause(8000.0);
        core_rst_n = 1'b1;
        core_reset_release();
        reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
        reg_write(ADDR_THRESH, 32'(urange(300, 2500)));
      end
    join
    traffic(2);
    drain();
    repeat (100) @(negedge core_clk);
    check_registers();
    // both sides full at release, and a window right after it
    core_rst_n = 1'b0;
    core_reset_assert();
    traffic(2);
    afe_idle(50);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_release();
    pause(cycles(6) - afe_period);
    fork
      send_good(1);
      reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
    join
    traffic(1);
    drain();
    repeat (100) @(negedge core_clk);
    check_registers();
  endtask

  task automatic test_coil();
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      repeat (urange(20, 200)) @(negedge core_clk);
      pause(real'(urange(0, 70)) / 10.0);
      core_reset_pulse(real'(urange(160, 600)));
      repeat (urange(1, 40)) @(negedge core_clk);
      reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b00});
      reg_check(ADDR_CTRL);
    end
    reg_check(ADDR_ID);
  endtask

  // Starts from whatever state the design powers up in. The resets go low before the first clock
  // edge, because the RTL's assertions are only held off by the reset. Each reset is then applied
  // alone in traffic, at its minimum length.
  task automatic test_random_start();
    logic [31:0] rdata;
    logic [7:0] status;
    logic [31:0] value;
    setup_pens(-1);

    // A start state may already hold a reset synchronizer's output low, and the simulator then
    // sees no falling edge to reset the flops behind it. Half a nanosecond of test mode, with
    // every clock low, passes the raw ports through and gives each reset net that edge.
    test_mode = 1'b1;
    pause(0.5);
    test_mode = 1'b0;
    power_up(160.0);
    ready_mode = 1;
    check_registers();
    check_status_idle();
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(2);
    drain();
    check_registers();

    // core reset in the middle of a burst while the next window arrives
    traffic(1);
    fork
      traffic(1);
      begin
        pause(cycles(500));
        core_reset_pulse(160.0);
        reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
        reg_check(ADDR_RETURNED);
        reg_check(ADDR_COEFL + 16'd33);
      end
    join
    traffic(1);
    drain();
    check_registers();

    // afe reset in a window while the core mixes the window before
    traffic(1);
    fork
      send_window(new_window(), 0, 0);
      begin
        pause(1500.0);
        afe_reset_pulse(160.0);
      end
    join
    traffic(1);
    drain();
    check_registers();

    // ring reset after the request of a THRESH write, while a window is mixed
    fork
      traffic(1);
      begin
        value = 32'(urange(300, 2500));
        fork
          ring_request(8'h00, 8'h80, ADDR_THRESH, value, 21, -1, rdata, status);
          ring_reset_at(urange(10, 15), 0.3, 160.0);
        join
        repeat (4) @(negedge ring_clk);
        reg_read_raw(ADDR_THRESH, rdata);
        if (rdata !== value) fail($sformatf("THRESH reads %h after a ring reset, expected %h", rdata, value));
        apply_write(ADDR_THRESH, value);
      end
    join
    drain();
    traffic(1);
    drain();
    check_registers();
  endtask

  // RESET SWEEPS
  // A swept reset starts k core edges after the first core edge that follows the afe edge taking
  // a window's last sample, plus 0.3 cycle, so that it never meets an edge. The reading of a side
  // takes 1,024 cycles and starts 2 to 10 cycles after that first edge, so a core reset before
  // k = 1024 leaves the side full and returned, and one from k = 1040 finds it handed back.
  localparam int SWEEP_MEASURE = 0;   // no reset, gives the cycle of the first frequency word
  localparam int SWEEP_CORE    = 1;   // core reset over the buffer handshake
  localparam int SWEEP_AFE     = 2;   // afe reset over the buffer handshake
  localparam int SWEEP_WORDS   = 3;   // core reset before the first frequency word

  int sweep_word_edge = 0;
  realtime core_rise_t = 0.0;

  always @(posedge core_clk) core_rise_t = $realtime;

  // Sends a window whose last sample is taken half-way between two core edges, after 1 to 16
  // idle afe cycles. The full level then crosses to the core at the same count from edge 0 in
  // every such window, so an offset names the same cycle of the core's pipeline in each burst.
  task automatic aligned_window();
    realtime start, core_step, afe_step, last, phase;
    int idle = 1;
    @(posedge core_clk);
    start = $realtime;
    @(posedge core_clk);
    core_step = $realtime - start;
    @(posedge afe_clk);
    start = $realtime;
    @(posedge afe_clk);
    afe_step = $realtime - start;
    start = $realtime;
    for (int n = 1; n <= 16; n++) begin
      last = start + real'(n + WINDOW) * afe_step - core_rise_t;
      phase = (last - core_step * $floor(last / core_step)) / core_step;
      if (phase > 0.3 && phase < 0.7) begin
        idle = n;
        break;
      end
    end
    afe_req_slot.push_back(0);
    afe_req_error.push_back(-1);
    afe_req_len.push_back(idle);
    afe_req_slot.push_back(new_window());
    afe_req_error.push_back(0);
    afe_req_len.push_back(0);
    afe_requested += 2;
    while (afe_finished < afe_requested) @(negedge afe_clk);
  endtask

  task automatic settle_sides();
    for (int s = 0; s < 2; s++) begin
      side_held[s] = 1'b0;
      side_capturing[s] = 1'b0;
      side_free_t[s] = $realtime;
      side_margin[s] = 0.0;
    end
  endtask

  task automatic sweep_point(input int kind, input int k);
    realtime edge0;
    int slot;
    int pen = k % PENS;
    fork
      if (kind == SWEEP_CORE || kind == SWEEP_AFE) afe_request(new_window(), 0, 0);
      else aligned_window();
      begin
        @(window_end_ev);
        slot = window_end_slot;
        @(posedge afe_clk);
        @(posedge core_clk);
        edge0 = $realtime;
        repeat (k) @(posedge core_clk);
        pause(0.3 * core_period);
        if (kind == SWEEP_AFE) begin
          if (k < 10) begin
            win_certain[slot] = 1'b0;
            win_latency[slot] = 1'b0;
          end
          afe_reset_pulse(160.0);
        end else if (kind != SWEEP_MEASURE) begin
          sweep_sides = 1'b1;
          core_reset_pulse(160.0);
          if (k < 1024) count_event(ADDR_RETURNED, 1'b1);
          else if (k < 1040) count_event(ADDR_RETURNED, 1'b0);
        end
      end
    join
    if (kind == SWEEP_MEASURE || kind == SWEEP_AFE) begin
      while (cand_q.size() > 0) @(negedge core_clk);
      repeat (20) @(negedge core_clk);
      settle_sides();
      if (kind == SWEEP_MEASURE) begin
        sweep_word_edge = $rtoi((fq_t_first - edge0) / core_period + 0.5);
        $display("first frequency word %0d core edges after the window", sweep_word_edge);
      end
    end else begin
      repeat (60) @(negedge core_clk);
      settle_sides();
      sweep_sides = 1'b0;
      // A FREQ write inside the refill of bank 0 leaves the pen written, so the next burst
      // mixes it at 0 and skips its update.
      if (kind == SWEEP_WORDS)
        reg_write_retry(ADDR_FREQ + 16'(pen), {8'h00, pen_word[pen] + 24'(urange(-2000, 2000))});
      reg_write_retry(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
      reg_check(ADDR_RETURNED);
      if (kind == SWEEP_WORDS) afe_request(new_window(), 0, 0);
    end
  endtask

  task automatic test_reset_sweep();
    int kinds [$];
    int offsets [$];
    watchdog_ns = 8.0e6;
    afe_gaps = 1'b0;
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(1);
    drain();
    repeat (600) @(negedge core_clk);
    settle_sides();
    for (int kind = SWEEP_CORE; kind <= SWEEP_AFE; kind++)
      for (int k = 0; k <= 1044; k++)
        if (k <= 14 || k >= 1020) begin
          kinds.push_back(kind);
          offsets.push_back(k);
        end
    kinds.push_back(SWEEP_MEASURE);
    offsets.push_back(0);
    for (int n = 0; n < 40; n++) begin
      kinds.push_back(SWEEP_WORDS);
      offsets.push_back(n);
    end
    for (int n = 0; n < kinds.size(); n++) begin
      if (kinds[n] == SWEEP_WORDS && offsets[n] == 0) begin
        if (sweep_word_edge < 1024 || sweep_word_edge > LATENCY_LIMIT)
          fail($sformatf("first frequency word %0d core edges after the window", sweep_word_edge));
      end
      sweep_point(kinds[n], (kinds[n] == SWEEP_WORDS) ? sweep_word_edge - 40 + offsets[n] : offsets[n]);
    end
    drain();
    traffic(2);
    drain();
    check_registers();
  endtask

  // REPORTS LOST
  // report_ready is held low until a burst's reports are dropped, then the FIFO is drained.
  task automatic lose_reports();
    int mode = ready_mode;
    int dropped = cnt_lo[ADDR_RPTDROP];
    ready_mode = 2;
    for (int b = 0; b < 4 && cnt_lo[ADDR_RPTDROP] == dropped; b++) begin
      traffic(1);
      while (cand_q.size() > 0) @(negedge core_clk);
    end
    if (cnt_lo[ADDR_RPTDROP] == dropped) fail("bench: no burst dropped with report_ready low");
    repeat (LOST_SETTLE) @(negedge core_clk);
    check_lost(1'b1);
    ready_mode = 0;
    while (report_q.size() > 0) @(negedge core_clk);
    ready_mode = mode;
  endtask

  // Places a frame so that the ring edge taking its byte 7 comes at t7. The low phase of ring_clk
  // is stretched once while the ring is idle, and the frame starts on the falling edge 7.5 ring
  // cycles before t7.
  task automatic place_frame(input realtime t7, input bit write, input logic [15:0] addr,
                             input logic [31:0] data, output logic [31:0] rdata, output logic [7:0] status);
    realtime start = t7 - 7.5 * ring_period;
    realtime fall;
    int whole;
    while (!ring_idle()) @(negedge ring_clk);
    @(posedge ring_clk);
    fall = $realtime + ring_period / 2.0;
    whole = $rtoi((start - fall) / ring_period);
    if (whole < 1) fail("bench: frame placed too close");
    pause(1.0);
    ring_stretch = start - fall - real'(whole) * ring_period;
    while ($realtime < start - ring_period - 1.0) @(negedge ring_clk);
    pause(1.0);
    ring_request(8'h00, write ? 8'h80 : 8'h00, addr, data, 21, -1, rdata, status);
    if (status !== ST_ACCEPTED) fail($sformatf("placed access to %h, status %h", addr, status));
  endtask

  // Probe bursts come from aligned windows sent back to back, so that the next window is captured
  // while the last probe is judged. Each probe places one access whose byte 7 is taken half-way
  // between core edges offset and offset + 1 after edge 0, and reads RPTDROP after the burst.
  task automatic race_probe(input int offset, input bit write, input logic [15:0] addr,
                            output logic [31:0] rdata, output logic [31:0] dropped);
    realtime edge0;
    logic [7:0] status;
    @(window_end_ev);
    @(posedge afe_clk);
    @(posedge core_clk);
    edge0 = $realtime;
    place_frame(edge0 + (real'(offset) + 0.5) * core_period, write, addr, write ? 32'h10 : 32'h0,
                rdata, status);
    while (cand_q.size() > 0) @(negedge core_clk);
    repeat (LOST_SETTLE) @(negedge core_clk);
    reg_read(ADDR_RPTDROP, dropped);
  endtask

  // The read that first counts a dropped burst is taken in the cycle after the drop. A write of
  // the same timing acts one cycle before its read-back, so it lands in the drop's own cycle.
  task automatic test_lost_race();
    logic [31:0] value, dropped, count;
    int low, high, middle;
    setup_pens(-1);
    power_up(200.0);
    afe_gaps = 1'b0;
    ready_mode = 2;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b0);

    // Two bursts fill the report FIFO, and the second gives the edge of the first frequency word.
    traffic(1);
    while (cand_q.size() > 0) @(negedge core_clk);
    fork
      repeat (12) aligned_window();
      begin
        @(window_end_ev);
        @(posedge afe_clk);
        @(posedge core_clk);
        low = 0;
        while (fq_pen.size() == 0) begin
          @(posedge core_clk);
          low++;
        end
        while (cand_q.size() > 0) @(negedge core_clk);
        reg_read(ADDR_RPTDROP, count);

        // first offset whose RPTDROP read counts the drop
        high = low + 64;
        while (high - low > 1) begin
          middle = (low + high) / 2;
          race_probe(middle, 1'b0, ADDR_RPTDROP, value, dropped);
          if (dropped !== count + 1)
            fail($sformatf("RPTDROP %0d after a probe burst, expected %0d", dropped, count + 1));
          if (value === count) low = middle;
          else if (value === count + 1) high = middle;
          else fail($sformatf("RPTDROP read %0d during a dropped burst, expected %0d or %0d", value, count, count + 1));
          count = dropped;
          reg_write(ADDR_STATUS, 32'h10);
        end
        if (low == high - 64) fail("bench: no RPTDROP read before the drop");
        $display("RPTDROP counts the drop from a read at edge %0d", high);

        // STATUS reads on either side of the drop
        for (int k = -1; k <= 0; k++) begin
          race_probe(high + k, 1'b0, ADDR_STATUS, value, dropped);
          if (value[4] !== (k == 0)) fail($sformatf("STATUS %h read at edge %0d of the drop", value, k));
          count = dropped;
          reg_write(ADDR_STATUS, 32'h10);
        end

        // clears one cycle before, in and one cycle after the drop's cycle
        for (int k = -1; k <= 1; k++) begin
          race_probe(high + k, 1'b1, ADDR_STATUS, value, dropped);
          if (dropped !== count + 1)
            fail($sformatf("RPTDROP %0d after a probe burst, expected %0d", dropped, count + 1));
          count = dropped;
          reg_read_raw(ADDR_STATUS, value);
          $display("clear at edge %0d of the drop leaves STATUS %h", k, value);
          if (value[4] !== (k <= 0)) fail($sformatf("STATUS %h after a clear at edge %0d of the drop", value, k));
          reg_write(ADDR_STATUS, 32'h10);
        end
      end
    join

    ready_mode = 0;
    drain();
    check_registers();
  endtask

  // AFE CAPTURE PULSES
  // Capture with only test_occ_afe set gives the afe domain two pulses of afe_clk. The sample port
  // carries a first sample from 1 ns after each rising afe_clk edge to 1 ns after the falling one,
  // so the pulses must take it idle. A window opened there would make the next window's first
  // sample an error, so WINERR must read exactly as before.
  task automatic test_afe_capture();
    logic [31:0] errors_before, errors_after;
    setup_pens(-1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b1);
    traffic(1);
    drain();
    check_registers();
    reg_read_raw(ADDR_WINERR, errors_before);
    repeat (10) @(negedge ring_clk);

    // shift entered with scan_clk held low
    checks_on = 1'b0;
    coil_auto = 1'b0;
    afe_hold = 1'b1;
    @(negedge scan_clk);
    scan_hold = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_occ_afe = 1'b1;
    repeat (4) @(negedge afe_clk);

    // capture
    scan_en = 1'b0;
    repeat (8) begin
      @(posedge afe_clk);
      pause(1.0);
      {sample_valid, sample_first, sample_last} = 3'b110;
      @(negedge afe_clk);
      pause(1.0);
      {sample_valid, sample_first, sample_last} = 3'b000;
    end
    scan_en = 1'b1;
    repeat (4) @(negedge afe_clk);

    // back to the functional mode, with no reset
    @(negedge core_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_afe = 1'b0;
    scan_hold = 1'b0;
    afe_hold = 1'b0;
    coil_auto = 1'b1;
    checks_on = 1'b1;
    repeat (40) @(negedge core_clk);
    check_registers();
    traffic(1);
    drain();
    check_registers();
    reg_read_raw(ADDR_WINERR, errors_after);
    if (errors_after !== errors_before)
      fail($sformatf("WINERR %0d after afe capture pulses, %0d before", errors_after, errors_before));
  endtask

  // FULL-SCALE PRODUCTS
  // Samples at full scale with the sign of one pen's sine or cosine reference, frame by frame,
  // so that each of its products is near 2^22.
  function automatic int full_scale_window(input int pen, input bit sine, input bit negative);
    int slot = new_window();
    logic [23:0] f = fill_freq[burst_count % 2][pen];
    logic signed [11:0] cos_value, sin_value;
    bit high;
    for (int n = 0; n < WINDOW / 32; n++) begin
      sincos(frame_phase(f, n), cos_value, sin_value);
      high = ((sine ? sin_value : cos_value) >= 0) != negative;
      for (int c = 0; c < 32; c++) win_samples[slot][n * 32 + c] = high ? 12'sh7FF : 12'sh800;
    end
    return slot;
  endfunction

  // Pen 4 steps 1/32 turn a frame without tracking, so that its references reach full scale in
  // every window whatever the seed. Bank 0 is filled before the FREQ writes, so the full-scale
  // windows follow one burst.
  task automatic test_full_scale();
    setup_pens(-1);
    pen_word[4] = 24'h080000;
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({PENS{1'b1}}, 1'b0);
    traffic(1);
    while (cand_q.size() > 0) @(negedge core_clk);
    for (int k = 0; k < 2; k++) begin
      afe_request(full_scale_window(4, k[0], 1'b0), 0, 0);
      while (cand_q.size() > 0) @(negedge core_clk);
      for (int i = 128; i < 160; i += 4) reg_check_gapless(ADDR_STORE + 16'(i), 4);
    end
    drain();
    check_registers();
  endtask

  // PEN 6 LAST
  // Pen 7 is silent and disabled, so pen 6 is the last pen present in every channel.
  task automatic test_pen_six_last();
    setup_pens(PENS - 1);
    power_up(200.0);
    ready_mode = 1;
    load_coef(1'b0);
    start_pens({1'b0, {(PENS - 1){1'b1}}}, 1'b1);
    traffic(2);
    while (cand_q.size() > 0) @(negedge core_clk);
    for (int i = 192; i < 224; i += 4) reg_check_gapless(ADDR_STORE + 16'(i), 4);
    drain();
    check_registers();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload":        test_workload();
      "reset_core":      test_reset_core();
      "reset_afe":       test_reset_afe();
      "reset_ring":      test_reset_ring();
      "reset_all":       test_reset_all();
      "window_errors":   test_window_errors();
      "report_drop":     test_report_drop();
      "ring_collide":    test_ring_collide();
      "long_core_reset": test_long_core_reset();
      "coil":            test_coil();
      "occ":             test_occ();
      "reset_sweep":     test_reset_sweep();
      "random_start":    test_random_start();
      "lost_race":       test_lost_race();
      "afe_capture":     test_afe_capture();
      "full_scale":      test_full_scale();
      "pen_six_last":    test_pen_six_last();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    $display("%0d bursts checked, worst latency %0d core cycles", bursts_checked, worst_latency);
    if (worst_latency > 0) $display("FIGURE update_latency_cycles %0d", worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    while ($realtime < watchdog_ns) pause(1.0e4);
    fail("watchdog");
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

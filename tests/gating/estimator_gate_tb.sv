`timescale 1ns/1ps
// History clock gate of the estimator's slope stage over two bursts with a long idle stretch between them.
module estimator_gate_tb;
  localparam int N_PENS = 8;
  localparam int GROUPS = 8;
  localparam int UPDATE = 17;
  localparam realtime PERIOD = 7.8125;
  localparam int BURSTS = 2;
  localparam int IDLE_CYCLES = 1200;
  localparam int MIN_HOLD_STRETCH = 1000;
  localparam int HISTORY_BITS = 62;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // ESTIMATOR
  logic                 hold_valid = 1'b0;
  logic [4:0]           hold_channel = '0;
  logic [1:0]           hold_sub = '0;
  logic [N_PENS*28-1:0] hold_i = '0;
  logic [N_PENS*28-1:0] hold_q = '0;
  logic                 wr_valid;
  logic [3:0]           wr_pen;
  logic [4:0]           wr_channel;
  logic [31:0]          wr_data;
  logic                 busy;

  mps_estimator #(.N_PENS(N_PENS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pin_rst_n    (rst_n),
    .hold_valid   (hold_valid),
    .hold_channel (hold_channel),
    .hold_sub     (hold_sub),
    .hold_i       (hold_i),
    .hold_q       (hold_q),
    .wr_valid     (wr_valid),
    .wr_pen       (wr_pen),
    .wr_channel   (wr_channel),
    .wr_data      (wr_data),
    .busy         (busy),
    .scan_en      (1'b0)
  );

  // GATE UNDER TEST
  // The bench reads the update stage's valid as the intended enable, also
  // when the gate's own pin is forced.
  wire                      intended = dut.stage_valid[UPDATE];
  wire                      bank_clk = dut.g_unit[0].history_clk;
  wire [HISTORY_BITS-1:0]   source = dut.g_unit[0].entry;
  logic [HISTORY_BITS-1:0]  bank [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    assign bank[g] = dut.g_unit[0].history[g];
  end

  string force_mode;

  initial begin
    if ($value$plusargs("force_enable=%s", force_mode)) begin
      if (force_mode == "on") begin
        force dut.g_unit[0].u_gate_history.enable = 1'b1;
      end else if (force_mode == "off") begin
        force dut.g_unit[0].u_gate_history.enable = 1'b0;
      end else begin
        $fatal(1, "GATES FAIL unknown +force_enable=%s", force_mode);
      end
    end
  end

  // BANK CONTENTS
  // The model starts from the bank itself and shifts in the entry of every
  // cycle whose enable was high.
  logic                    checking = 1'b0;
  logic                    model_known = 1'b0;
  logic                    previous_enable = 1'b0;
  logic [HISTORY_BITS-1:0] expect_bank [GROUPS];
  int                      loads = 0;
  int                      first_loads = 0;
  int                      hold_cycles = 0;
  int                      stretch = 0;
  int                      longest_stretch = 0;
  int                      failures = 0;
  string                   reason = "";

  function automatic void fail(string message);
    failures++;
    if (reason == "") begin
      reason = message;
    end
    if (failures <= 10) begin
      $error("%s", message);
    end
  endfunction

  // The bench reads every value before the edge's register updates
  always @(posedge clk) begin
    if (checking) begin
      if (!model_known) begin
        expect_bank = bank;
        model_known = 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (bank[g] !== expect_bank[g]) begin
          fail($sformatf("history[%0d] %h, expected %h at %0.3f ns", g, bank[g], expect_bank[g], $realtime));
        end
      end
      if (intended) begin
        if (!previous_enable) begin
          first_loads++;
        end
        loads++;
        for (int g = GROUPS - 1; g > 0; g--) begin
          expect_bank[g] = expect_bank[g-1];
        end
        expect_bank[0] = source;
        stretch = 0;
      end else begin
        hold_cycles++;
        stretch++;
        if (stretch > longest_stretch) begin
          longest_stretch = stretch;
        end
      end
      previous_enable = intended;
    end
  end

  // GATED CLOCK PULSES
  // A cycle runs from one rising edge of clk up to the next. In a cycle
  // whose enable was low the gated clock must not move at all, and in one
  // whose enable was high it must give exactly one pulse from the edge.
  realtime edges [$];
  realtime cycle_start = 0.0;
  logic    cycle_enable = 1'b0;
  int      pulses = 0;

  always @(bank_clk) begin
    if (checking) begin
      edges.push_back($realtime);
    end
  end

  always @(posedge clk) begin
    automatic realtime now = $realtime;
    automatic int count = 0;

    // Edges of this very instant are recorded before the cycle is closed
    #0.001;
    while (edges.size() > 0 && edges[0] < now) begin
      if (!cycle_enable) begin
        fail($sformatf("gated clock edge at %0.3f ns in a cycle with the enable low", edges[0]));
      end else if (count == 0 && edges[0] != cycle_start) begin
        fail($sformatf("gated clock rose at %0.3f ns, %0.3f ns after the edge", edges[0], edges[0] - cycle_start));
      end
      count++;
      void'(edges.pop_front());
    end
    if (checking && cycle_enable) begin
      if (count == 2) begin
        pulses++;
      end else begin
        fail($sformatf("%0d gated clock edges in the cycle from %0.3f ns", count, cycle_start));
      end
    end

    cycle_start = now;
    cycle_enable = checking && previous_enable;
    if (checking && bank_clk !== previous_enable) begin
      fail($sformatf("gated clock is %b after the edge at %0.3f ns, enable was %b", bank_clk, now, previous_enable));
    end
  end

  // STIMULUS
  // One holding-bank copy every eight cycles, as the mixer gives them, for
  // the 32 channels and four sub-windows of a burst
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    checking <= 1'b1;
    repeat (20) @(posedge clk);

    for (int burst = 0; burst < BURSTS; burst++) begin
      for (int window = 0; window < 128; window++) begin
        hold_valid <= 1'b1;
        {hold_channel, hold_sub} <= 7'(window);
        for (int p = 0; p < N_PENS; p++) begin
          hold_i[28*p +: 28] <= 28'($urandom);
          hold_q[28*p +: 28] <= 28'($urandom);
        end
        @(posedge clk);
        hold_valid <= 1'b0;
        repeat (7) @(posedge clk);
      end
      wait (!busy);
      repeat (IDLE_CYCLES) @(posedge clk);
    end

    @(posedge clk);
    checking <= 1'b0;

    if (loads != BURSTS * 128 * GROUPS) begin
      fail($sformatf("%0d loads of the bank, expected %0d", loads, BURSTS * 128 * GROUPS));
    end
    if (first_loads != BURSTS) begin
      fail($sformatf("%0d stretches of loads, expected %0d", first_loads, BURSTS));
    end
    if (longest_stretch < MIN_HOLD_STRETCH) begin
      fail($sformatf("longest hold %0d cycles, expected at least %0d", longest_stretch, MIN_HOLD_STRETCH));
    end

    if (failures == 0) begin
      $display("estimator history bank: %0d loads, %0d gated pulses, %0d cycles held, longest %0d", loads, pulses,
               hold_cycles, longest_stretch);
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL %s", reason);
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

`timescale 1ns/1ps
// Holding-bank clock gate of mixer pen 0 over two bursts with a long idle stretch between them.
module mixer_gate_tb;
  localparam int N_PENS = 8;
  localparam int REF_BITS = 384;
  localparam realtime PERIOD = 7.8125;
  localparam int BURSTS = 2;
  localparam int IDLE_CYCLES = 1200;
  localparam int MIN_HOLD_STRETCH = 1000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // MIXER
  logic [1:0]            side_full = '0;
  logic [1:0]            side_own;
  logic [1:0]            side_done;
  logic                  fill_busy = 1'b0;
  logic                  fill_done = 1'b0;
  logic                  fill_start;
  logic                  fill_bank;
  logic                  freq_out_done = 1'b0;
  logic [3:0]            buf_rd_clk;
  logic [1:0]            buf_rd_en;
  logic [8:0]            buf_rd_addr;
  logic [31:0]           buf_rd_data [4];
  logic [REF_BITS-1:0]   ref_rd_data;
  logic                  ref_rd_en;
  logic [5:0]            ref_rd_addr;
  logic                  burst_start;
  logic                  burst_bank;
  logic                  burst_returned;
  logic                  busy;
  logic                  hold_valid;
  logic [4:0]            hold_channel;
  logic [1:0]            hold_sub;
  logic [N_PENS*28-1:0]  hold_i;
  logic [N_PENS*28-1:0]  hold_q;

  mps_mixer #(.N_PENS(N_PENS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (1'b1),
    .side_full      (side_full),
    .side_own       (side_own),
    .side_done      (side_done),
    .fill_busy      (fill_busy),
    .fill_done      (fill_done),
    .fill_start     (fill_start),
    .fill_bank      (fill_bank),
    .freq_out_done  (freq_out_done),
    .buf_rd_clk     (buf_rd_clk),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data0   (buf_rd_data[0]),
    .buf_rd_data1   (buf_rd_data[1]),
    .buf_rd_data2   (buf_rd_data[2]),
    .buf_rd_data3   (buf_rd_data[3]),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .burst_start    (burst_start),
    .burst_bank     (burst_bank),
    .burst_returned (burst_returned),
    .busy           (busy),
    .hold_valid     (hold_valid),
    .hold_channel   (hold_channel),
    .hold_sub       (hold_sub),
    .hold_i         (hold_i),
    .hold_q         (hold_q),
    .scan_en        (1'b0)
  );

  // MEMORY DATA
  // New random words every cycle, so that every load of the bank changes it
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      buf_rd_data[b] <= {8'h00, 24'($urandom)};
    end
    for (int w = 0; w < REF_BITS / 32; w++) begin
      ref_rd_data[32*w +: 32] <= $urandom;
    end
  end

  // REFERENCE FILLS
  int fill_count = 0;

  always @(posedge clk) begin
    fill_done <= 1'b0;
    if (fill_start) begin
      fill_busy <= 1'b1;
      fill_count <= 20;
    end else if (fill_busy) begin
      fill_count <= fill_count - 1;
      if (fill_count == 1) begin
        fill_busy <= 1'b0;
        fill_done <= 1'b1;
      end
    end
  end

  // GATE UNDER TEST
  // The bank of pen 0 must follow the mixer's copy condition, which the
  // bench reads as the intended enable even when the gate's own pin is forced.
  wire        intended = dut.copy;
  wire        bank_clk = dut.g_hold[0].hold_clk;
  wire [27:0] bank_i = dut.g_hold[0].held_i;
  wire [27:0] bank_q = dut.g_hold[0].held_q;
  wire [27:0] source_i = dut.acc_i[0];
  wire [27:0] source_q = dut.acc_q[0];

  string force_mode;

  initial begin
    if ($value$plusargs("force_enable=%s", force_mode)) begin
      if (force_mode == "on") begin
        force dut.g_hold[0].u_gate_hold.enable = 1'b1;
      end else if (force_mode == "off") begin
        force dut.g_hold[0].u_gate_hold.enable = 1'b0;
      end else begin
        $fatal(1, "GATES FAIL unknown +force_enable=%s", force_mode);
      end
    end
  end

  // BANK CONTENTS
  logic        checking = 1'b0;
  logic        expect_known = 1'b0;
  logic        previous_enable = 1'b0;
  logic [27:0] expect_i;
  logic [27:0] expect_q;
  int          loads = 0;
  int          changed_loads = 0;
  int          hold_cycles = 0;
  int          stretch = 0;
  int          longest_stretch = 0;
  int          failures = 0;
  string       reason = "";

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
      if (expect_known && (bank_i !== expect_i || bank_q !== expect_q)) begin
        fail($sformatf("bank %h %h, expected %h %h at %0.3f ns", bank_i, bank_q, expect_i, expect_q, $realtime));
      end
      if (intended) begin
        if (previous_enable) begin
          fail($sformatf("copy in two cycles running at %0.3f ns", $realtime));
        end
        if (expect_known && (source_i != expect_i || source_q != expect_q)) begin
          changed_loads++;
        end
        loads++;
        expect_i = source_i;
        expect_q = source_q;
        expect_known = 1'b1;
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
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    checking <= 1'b1;

    for (int burst = 0; burst < BURSTS; burst++) begin
      automatic int side = burst % 2;

      side_full[side] <= 1'b1;
      wait (side_done[side]);
      @(posedge clk);
      side_full[side] <= 1'b0;
      wait (!busy);
      repeat (IDLE_CYCLES) @(posedge clk);

      // The next burst needs the other bank filled
      freq_out_done <= 1'b1;
      @(posedge clk);
      freq_out_done <= 1'b0;
      wait (fill_done);
      repeat (4) @(posedge clk);
    end

    @(posedge clk);
    checking <= 1'b0;

    if (loads != BURSTS * 128) begin
      fail($sformatf("%0d loads of the bank, expected %0d", loads, BURSTS * 128));
    end
    if (changed_loads < loads - BURSTS) begin
      fail($sformatf("only %0d of %0d loads changed the bank", changed_loads, loads));
    end
    if (longest_stretch < MIN_HOLD_STRETCH) begin
      fail($sformatf("longest hold %0d cycles, expected at least %0d", longest_stretch, MIN_HOLD_STRETCH));
    end

    if (failures == 0) begin
      $display("mixer hold bank: %0d loads, %0d gated pulses, %0d cycles held, longest %0d", loads, pulses,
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

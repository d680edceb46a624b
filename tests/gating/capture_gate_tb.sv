`timescale 1ns/1ps
// Clock gate of one even-sample word of the capture unit over two windows on afe_clk.
module capture_gate_tb;
  localparam realtime PERIOD = 8.333;
  localparam int CHANNEL = 5;
  localparam int WINDOW = 2048;
  localparam int FIRST_WINDOW = 300;
  localparam int SECOND_WINDOW = 2800;
  localparam int LAST_CYCLE = 5300;
  localparam int MIN_HOLD = 200;          // cycles of the longest stretch without enable

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // UNIT
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_last = 1'b0;
  logic [11:0] sample_data = '0;

  // The reset falls after time 0, so that the unit sees its edge
  initial #(PERIOD / 4) rst_n = 1'b0;

  mps_capture u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .sample_data   (sample_data),
    .side_own      (2'b00),
    .side_done     (2'b00),
    .side_full     (),
    .buf_wr_en     (),
    .buf_wr_addr   (),
    .buf_wr_data   (),
    .drop_toggle   (),
    .winerr_toggle (),
    .scan_en       (1'b0)
  );

  // FORCED ENABLE
  string force_mode;

  initial begin
    if ($value$plusargs("force_enable=%s", force_mode)) begin
      if (force_mode == "on") begin
        force u_dut.g_even[CHANNEL].u_gate_even.enable = 1'b1;
      end else if (force_mode == "off") begin
        force u_dut.g_even[CHANNEL].u_gate_even.enable = 1'b0;
      end
    end
  end

  // SAMPLE SOURCE
  // Sample n of window w carries {w, n}, so that no two samples of the run are equal. An idle cycle
  // follows every 97th sample.
  int window_start = -1;
  int window_number = 0;
  int sample_index = 0;
  int since_gap = 0;
  int driven_index = -1;                  // sample number on the port, -1 when idle

  task automatic drive_port(int number);
    if (number == FIRST_WINDOW || number == SECOND_WINDOW) begin
      window_start = number;
      sample_index = 0;
      since_gap = 0;
    end
    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_last = 1'b0;
    sample_data = 12'($urandom);
    driven_index = -1;
    if (window_start >= 0 && sample_index < WINDOW) begin
      if (since_gap == 97) begin
        since_gap = 0;
      end else begin
        sample_valid = 1'b1;
        sample_first = sample_index == 0;
        sample_last = sample_index == WINDOW - 1;
        sample_data = {1'(window_number), 11'(sample_index)};
        driven_index = sample_index;
        sample_index++;
        since_gap++;
        if (sample_index == WINDOW) begin
          window_start = -1;
          window_number++;
        end
      end
    end
  endtask

  // FAILURES
  int    cycle = 0;
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = reason;
    if (failures <= 5) $display("cycle %0d: %s", cycle, reason);
  endfunction

  // GATED CLOCK
  // The enable expected at a rising edge is set at the falling edge before it, so that a rise of the gated
  // clock in any other cycle, or while clk is low, counts as a stray pulse
  bit expect_next = 1'b0;
  int rises = 0;

  always @(posedge u_dut.g_even[CHANNEL].sample_clk) begin
    if (cycle > 0) begin
      rises++;
      if (!clk || !expect_next) fail("gated clock pulse in a cycle whose enable was low");
    end
  end

  // REFERENCE MODEL
  // A sample driven at one falling edge is registered at the next rising edge and reaches the channel
  // word at the rising edge after that
  int          registered_index = -1;
  logic [11:0] registered_data;
  logic [11:0] model_word = 'x;

  always @(posedge clk) begin
    if (expect_next) model_word = registered_data;
  end

  // CYCLE CHECKS
  int          low_run = 0;
  int          longest_low_run = 0;
  int          first_loads = 0;
  int          loads = 0;
  logic [11:0] last_bank;
  logic [11:0] bank;
  logic [11:0] expected;

  always @(negedge clk) begin
    bank = u_dut.g_even[CHANNEL].sample;
    expected = model_word;
    if (cycle > 0) begin
      if (expect_next && rises != 1) fail($sformatf("%0d gated clock pulses in a cycle whose enable was high", rises));
      if (!expect_next) begin
        if (bank !== last_bank) fail("bank changed while its enable was low");
        low_run++;
        if (low_run > longest_low_run) longest_low_run = low_run;
      end else begin
        loads++;
        if (low_run >= 8) begin
          first_loads++;
          if (bank === last_bank && expected !== last_bank) fail("bank did not load on the first cycle of its enable");
        end
        low_run = 0;
      end
      if (bank !== expected) fail("bank differs from the model");
    end
    last_bank = bank;
    rises = 0;

    // The values at the port were registered at the rising edge just passed
    registered_index = driven_index;
    registered_data = sample_data;
    expect_next = registered_index >= 0 && registered_index % 64 == CHANNEL;

    cycle++;
    rst_n <= cycle > 3;
    drive_port(cycle);

    if (cycle == LAST_CYCLE) finish_run();
  end

  // RESULT
  task automatic finish_run();
    if (failures == 0 && loads != 2 * WINDOW / 64) fail($sformatf("%0d loads in two windows", loads));
    if (failures == 0 && longest_low_run < MIN_HOLD) fail($sformatf("longest hold only %0d cycles", longest_low_run));
    if (failures == 0 && first_loads < 2) fail($sformatf("only %0d loads after a hold", first_loads));
    $display("channel %0d word: longest hold %0d cycles, %0d loads, %0d after a hold, %0d failures",
             CHANNEL, longest_low_run, loads, first_loads, failures);
    if (failures == 0) begin
      $display("GATES PASS");
    end else begin
      $error("%s", first_failure);
      $display("GATES FAIL %s", first_failure);
    end
    $finish;
  endtask

endmodule

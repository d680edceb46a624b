`timescale 1ns/1ps
// Control outputs from an unknown start through the three resets in the functional mode.
module xprop_tb;
  localparam realtime CORE_PERIOD = 7.8125;
  localparam realtime AFE_PERIOD = 8.333;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_ASSERT = 0.5;     // ahead of the first clock edge
  localparam realtime RESET_TIME = 200.0;
  localparam realtime RUN_TIME = 4000.0;
  localparam int COIL_DELAY = 60;               // core cycles after release until coil_in_valid is known

  // CLOCKS
  logic core_clk = 1'b0;
  logic afe_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // PORTS
  // Data buses stay unknown throughout, and control inputs until the resets are released
  logic         rst_n = 1'bx;
  logic         sample_valid = 1'bx;
  logic         sample_first = 1'bx;
  logic         sample_last = 1'bx;
  logic         coil_in_valid = 1'bx;
  logic         report_ready = 1'bx;
  logic         ring_in_frame = 1'bx;
  logic         freq_valid;
  logic         coil_out_valid;
  logic         report_valid;
  logic         ring_out_frame;
  logic [18:0]  scan_out;

  dinard_mps dut (
    .core_clk       (core_clk),
    .afe_clk        (afe_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (rst_n),
    .afe_rst_n      (rst_n),
    .ring_rst_n     (rst_n),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_data    (12'bx),
    .freq_valid     (freq_valid),
    .freq_pen       (),
    .freq_word      (),
    .coil_in_valid  (coil_in_valid),
    .coil_in_data   (128'bx),
    .coil_out_valid (coil_out_valid),
    .coil_out_data  (),
    .report_valid   (report_valid),
    .report_data    (),
    .report_ready   (report_ready),
    .ring_in_data   (8'bx),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .test_occ_core  (1'b0),
    .test_occ_afe   (1'b0),
    .scan_in        (19'bx),
    .scan_out       (scan_out)
  );

  // CHECKS
  int failures = 0;
  int checks = 0;

  task automatic expect_known(string name, logic [18:0] value, realtime from);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $error("%s is %0b at %0.3f ns, %0.3f ns after %s", name, value, $realtime,
                                 $realtime - from, from == RESET_ASSERT ? "reset" : "release");
    end
  endtask

  task automatic expect_low(string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 20) $error("%s is %b at %0.3f ns, during reset", name, value, $realtime);
    end
  endtask

  // scan_out is left out: in the functional mode it carries the last flop of
  // a chain, which may hold data that no reset sets
  task automatic check_outputs(realtime from);
    expect_known("freq_valid", freq_valid, from);
    expect_known("report_valid", report_valid, from);
    expect_known("ring_out_frame", ring_out_frame, from);
  endtask

  // SEQUENCE
  logic coil_history [2];

  initial begin
    #(RESET_ASSERT);
    rst_n = 1'b0;

    // The resets act at once, ahead of any clock edge
    #0.5;
    check_outputs(RESET_ASSERT);
    expect_low("freq_valid", freq_valid);
    expect_low("report_valid", report_valid);
    expect_low("ring_out_frame", ring_out_frame);

    while ($realtime < RESET_ASSERT + RESET_TIME) begin
      @(negedge core_clk);
      check_outputs(RESET_ASSERT);
      expect_low("freq_valid", freq_valid);
      expect_low("report_valid", report_valid);
      expect_low("ring_out_frame", ring_out_frame);
    end

    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_last = 1'b0;
    report_ready = 1'b0;
    ring_in_frame = 1'b0;
    rst_n = 1'b1;

    for (int cycle = 0; $realtime < RESET_ASSERT + RESET_TIME + RUN_TIME; cycle++) begin
      @(negedge core_clk);
      check_outputs(RESET_ASSERT + RESET_TIME);

      // coil_out_valid follows coil_in_valid by two cycles from the cycle it is driven
      if (cycle >= COIL_DELAY + 2) begin
        expect_known("coil_out_valid", coil_out_valid, RESET_ASSERT + RESET_TIME);
        checks++;
        if (coil_out_valid !== coil_history[1]) begin
          failures++;
          if (failures <= 20) $error("coil_out_valid is %b at %0.3f ns, coil_in_valid was %b two cycles before",
                                     coil_out_valid, $realtime, coil_history[1]);
        end
      end
      if (cycle >= COIL_DELAY) coil_in_valid = 1'($urandom);
      coil_history[1] = coil_history[0];
      coil_history[0] = coil_in_valid;
    end

    if (failures == 0) begin
      $display("XPROP PASS: %0d checks", checks);
    end else begin
      $display("XPROP FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #(RESET_ASSERT + RESET_TIME + RUN_TIME + 1000.0);
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule

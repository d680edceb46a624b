`timescale 1ns/1ps
// Clock gate of the register file's u_store pin registers, from an unknown start through three pin resets.
module regfile_gate_tb;
  localparam realtime PERIOD = 7.8125;
  localparam int N_PENS = 8;
  localparam int LAST_CYCLE = 1400;
  localparam int MIN_HOLD = 200;          // cycles of the longest stretch without enable

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // UNIT
  logic        rst_n = 1'b1;
  logic        pin_rst_n = 1'b0;
  logic        est_wr_valid = 1'b0;
  logic [3:0]  est_wr_pen = '0;
  logic [4:0]  est_wr_channel = '0;
  logic [31:0] est_wr_data = '0;
  logic        store_en;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_din;

  // The reset falls after time 0, so that the unit sees its edge
  initial #(PERIOD / 4) rst_n = 1'b0;

  mps_regfile #(.N_PENS(N_PENS)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pin_rst_n         (pin_rst_n),
    .ring_req          (1'b0),
    .ring_we           (1'b0),
    .ring_addr         (16'd0),
    .ring_wdata        (32'd0),
    .ring_ack          (),
    .ring_rdata        (),
    .ring_bad_addr     (),
    .ctrl_run          (),
    .ctrl_track        (),
    .ctrl_pen_enable   (),
    .ctrl_threshold    (),
    .busy              (4'd0),
    .burst_start       (1'b0),
    .burst_returned    (1'b0),
    .report_dropped    (1'b0),
    .afe_drop_toggle   (1'b0),
    .afe_winerr_toggle (1'b0),
    .pen_freq          ('0),
    .ring_freq_wr      (),
    .ring_freq_pen     (),
    .ring_freq_data    (),
    .est_wr_valid      (est_wr_valid),
    .est_wr_pen        (est_wr_pen),
    .est_wr_channel    (est_wr_channel),
    .est_wr_data       (est_wr_data),
    .store_en          (store_en),
    .store_we          (store_we),
    .store_addr        (store_addr),
    .store_din         (store_din),
    .store_dout        (32'd0),
    .trk_coef_req      (1'b0),
    .trk_coef_addr     (8'd0),
    .trk_coef_grant    (),
    .trk_coef_rvalid   (),
    .trk_coef_rdata    (),
    .coef_en           (),
    .coef_we           (),
    .coef_addr         (),
    .coef_din          (),
    .coef_bm           (),
    .coef_dout         (64'd0),
    .scan_en           (1'b0)
  );

  // FORCED ENABLE
  string force_mode;

  initial begin
    if ($value$plusargs("force_enable=%s", force_mode)) begin
      if (force_mode == "on") begin
        force u_dut.u_gate_store.enable = 1'b1;
      end else if (force_mode == "off") begin
        force u_dut.u_gate_store.enable = 1'b0;
      end
    end
  end

  // REFERENCE MODEL
  // The pins as release 1.0 loads them. The bench makes no ring access, so the sequencer stays idle.
  logic        model_en = 1'bx;
  logic        model_we = 1'bx;
  logic [7:0]  model_addr = 'x;
  logic [31:0] model_din = 'x;

  always @(posedge clk) begin
    if (!pin_rst_n) begin
      model_en = 1'b0;
      model_we = 1'b0;
    end else begin
      model_en = est_wr_valid;
      model_we = est_wr_valid;
    end
    if (est_wr_valid) begin
      model_addr = {est_wr_pen[2:0], est_wr_channel};
      model_din = est_wr_data;
    end
  end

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

  always @(posedge u_dut.store_clk) begin
    if (cycle > 0) begin
      rises++;
      if (!clk || !expect_next) fail("gated clock pulse in a cycle whose enable was low");
    end
  end

  // STIMULUS
  // Eight writes in a row, a lone write, a write followed at once by a pin reset, and a pin reset alone
  function automatic bit writes_in(int number);
    return (number >= 300 && number < 308) || number == 600 || number == 900;
  endfunction

  function automatic bit pin_reset_in(int number);
    return number < 5 || (number >= 901 && number < 904) || (number >= 1100 && number < 1103);
  endfunction

  // CYCLE CHECKS
  int          low_run = 0;
  int          longest_low_run = 0;
  int          first_loads = 0;
  int          resets_seen = 0;
  logic [41:0] last_bank;
  logic [41:0] bank;
  logic [41:0] expected;

  always @(negedge clk) begin
    bank = {store_en, store_we, store_addr, store_din};
    expected = {model_en, model_we, model_addr, model_din};
    if (cycle > 0) begin
      if (expect_next && rises != 1) fail($sformatf("%0d gated clock pulses in a cycle whose enable was high", rises));
      if (!expect_next) begin
        if (bank !== last_bank) fail("bank changed while its enable was low");
        low_run++;
        if (low_run > longest_low_run) longest_low_run = low_run;
      end else begin
        if (low_run >= 8) begin
          first_loads++;
          if (bank === last_bank && expected !== last_bank) fail("bank did not load on the first cycle of its enable");
        end
        low_run = 0;
      end
      if (bank !== expected) fail("bank differs from the model");
      if (!pin_rst_n && last_bank[41] === 1'b1 && store_en === 1'b0) resets_seen++;
    end
    last_bank = bank;
    rises = 0;

    cycle++;
    rst_n <= cycle > 4;
    pin_rst_n = !pin_reset_in(cycle);
    est_wr_valid = writes_in(cycle);
    est_wr_pen = 4'(cycle % N_PENS);
    est_wr_channel = 5'(cycle / N_PENS);
    est_wr_data = 32'h5A00_0000 ^ (32'(cycle) * 32'h0001_0203);
    expect_next = est_wr_valid || model_en || !pin_rst_n;

    if (cycle == LAST_CYCLE) finish_run();
  end

  // RESULT
  task automatic finish_run();
    if (failures == 0 && resets_seen == 0) fail("the pin reset never cleared store_en");
    if (failures == 0 && longest_low_run < MIN_HOLD) fail($sformatf("longest hold only %0d cycles", longest_low_run));
    if (failures == 0 && first_loads < 2) fail($sformatf("only %0d loads after a hold", first_loads));
    $display("store pins: longest hold %0d cycles, %0d loads after a hold, %0d failures",
             longest_low_run, first_loads, failures);
    if (failures == 0) begin
      $display("GATES PASS");
    end else begin
      $error("%s", first_failure);
      $display("GATES FAIL %s", first_failure);
    end
    $finish;
  endtask

endmodule

`timescale 1ns/1ps
// Clock gate of the reference generator's phase ring over two fills.
module refgen_gate_tb;
  localparam realtime PERIOD = 7.8125;
  localparam int N_PENS = 8;
  localparam int FILL_ANGLES = 2 * 32 * N_PENS;
  localparam int FIRST_FILL = 300;
  localparam int SECOND_FILL = 1400;
  localparam int LAST_CYCLE = 2300;
  localparam int MIN_HOLD = 200;          // cycles of the longest stretch without enable
  localparam int BANK_BITS = 24 * (2 * N_PENS - 1);

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // UNIT
  logic                 rst_n = 1'b1;
  logic                 fill_start = 1'b0;
  logic                 fill_bank = 1'b0;
  logic [N_PENS*24-1:0] pen_freq = '0;
  logic                 fill_busy;
  logic                 fill_done;

  // The reset falls after time 0, so that the unit sees its edge
  initial #(PERIOD / 4) rst_n = 1'b0;

  mps_refgen #(.N_PENS(N_PENS)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_start  (fill_start),
    .fill_bank   (fill_bank),
    .pen_freq    (pen_freq),
    .fill_busy   (fill_busy),
    .fill_done   (fill_done),
    .mix_rd_en   (1'b0),
    .mix_rd_addr (6'd0),
    .ref_en      (),
    .ref_we      (),
    .ref_addr    (),
    .ref_din     (),
    .ref_bm      (),
    .scan_en     (1'b0)
  );

  // FORCED ENABLE
  string force_mode;

  initial begin
    if ($value$plusargs("force_enable=%s", force_mode)) begin
      if (force_mode == "on") begin
        force u_dut.u_gate_phase.enable = 1'b1;
      end else if (force_mode == "off") begin
        force u_dut.u_gate_phase.enable = 1'b0;
      end
    end
  end

  // REFERENCE MODEL
  // The ring as the specification orders it, stepped at each rising edge
  logic [23:0] model_head;
  logic [23:0] model_phase [1:N_PENS-1];
  logic [23:0] model_freq [N_PENS];
  bit          model_issuing = 1'b0;
  bit          model_odd = 1'b0;
  int          model_angles = 0;

  always @(posedge clk) begin
    if (fill_start) begin
      model_head = '0;
      for (int p = 1; p < N_PENS; p++) model_phase[p] = '0;
      for (int p = 0; p < N_PENS; p++) model_freq[p] = pen_freq[24*p +: 24];
      model_issuing = 1'b1;
      model_odd = 1'b0;
      model_angles = 0;
    end else if (model_issuing) begin
      if (!model_odd) begin
        model_head = model_head + model_freq[0];
      end else begin
        logic [23:0] tail_phase;
        logic [23:0] tail_freq;
        tail_phase = model_head + model_freq[0];
        tail_freq = model_freq[0];
        model_head = model_phase[1];
        for (int p = 1; p < N_PENS - 1; p++) model_phase[p] = model_phase[p+1];
        for (int p = 0; p < N_PENS - 1; p++) model_freq[p] = model_freq[p+1];
        model_phase[N_PENS-1] = tail_phase;
        model_freq[N_PENS-1] = tail_freq;
      end
      model_odd = !model_odd;
      model_angles++;
      if (model_angles == FILL_ANGLES) model_issuing = 1'b0;
    end
  end

  function automatic logic [BANK_BITS-1:0] dut_bank();
    logic [BANK_BITS-1:0] value;
    for (int p = 1; p < N_PENS; p++) value[24*(p-1) +: 24] = u_dut.phase[p];
    for (int p = 0; p < N_PENS; p++) value[24*(N_PENS-1+p) +: 24] = u_dut.freq[p];
    return value;
  endfunction

  function automatic logic [BANK_BITS-1:0] model_bank();
    logic [BANK_BITS-1:0] value;
    for (int p = 1; p < N_PENS; p++) value[24*(p-1) +: 24] = model_phase[p];
    for (int p = 0; p < N_PENS; p++) value[24*(N_PENS-1+p) +: 24] = model_freq[p];
    return value;
  endfunction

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

  always @(posedge u_dut.phase_clk) begin
    if (cycle > 0) begin
      rises++;
      if (!clk || !expect_next) fail("gated clock pulse in a cycle whose enable was low");
    end
  end

  // CYCLE CHECKS AND STIMULUS
  int                   low_run = 0;
  int                   longest_low_run = 0;
  int                   first_loads = 0;
  logic [BANK_BITS-1:0] last_bank;
  logic [BANK_BITS-1:0] bank;
  logic [BANK_BITS-1:0] expected;

  always @(negedge clk) begin
    bank = dut_bank();
    expected = model_bank();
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
    end
    last_bank = bank;
    rises = 0;

    cycle++;
    rst_n <= cycle > 3;
    fill_start = cycle == FIRST_FILL || cycle == SECOND_FILL;
    if (cycle == FIRST_FILL) begin
      for (int p = 0; p < N_PENS; p++) pen_freq[24*p +: 24] = 24'h01_2345 * (p + 1);
      fill_bank = 1'b0;
    end
    if (cycle == SECOND_FILL) begin
      for (int p = 0; p < N_PENS; p++) pen_freq[24*p +: 24] = 24'h1F_0F31 + 24'h00_0777 * p;
      fill_bank = 1'b1;
    end
    expect_next = fill_start || (model_issuing && model_odd);

    if (cycle == LAST_CYCLE) finish_run();
  end

  // RESULT
  task automatic finish_run();
    if (failures == 0 && longest_low_run < MIN_HOLD) fail($sformatf("longest hold only %0d cycles", longest_low_run));
    if (failures == 0 && first_loads < 2) fail($sformatf("only %0d loads after a hold", first_loads));
    $display("phase ring: longest hold %0d cycles, %0d loads after a hold, %0d failures",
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

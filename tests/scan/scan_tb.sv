`timescale 1ns/1ps
// Shift test of every scan chain of a stitched netlist against the listed chain lengths.
module scan_tb;
  localparam int CHAINS = 19;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 256;          // bits compared at each chain output
  localparam realtime SCAN_PERIOD = 40.0;

  // PORTS
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  dinard_mps dut (
    .core_clk       (1'b0),
    .afe_clk        (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .afe_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .sample_valid   (1'b0),
    .sample_first   (1'b0),
    .sample_last    (1'b0),
    .sample_data    (12'd0),
    .freq_valid     (),
    .freq_pen       (),
    .freq_word      (),
    .coil_in_valid  (1'b0),
    .coil_in_data   (128'd0),
    .coil_out_valid (),
    .coil_out_data  (),
    .report_valid   (),
    .report_data    (),
    .report_ready   (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_occ_core  (1'b0),
    .test_occ_afe   (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    string path;
    int file;
    int index;
    int value;

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    foreach (length[chain]) length[chain] = -1;
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d out of range in %s", index, path);
      length[index] = value;
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1) $fatal(1, "no length for chain %0d in %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the bench", longest);
  end

  // SHIFT
  // Both the next input bit and the output are taken at the falling edge,
  // so that a bit driven in cycle n comes out in cycle n + length.
  logic driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = 1'($urandom);
        scan_in[chain] = driven[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // CHECKS
  function automatic bit pattern_at(int chain, int delay);
    for (int cycle = delay; cycle < delay + WINDOW; cycle++) begin
      if (seen[chain][cycle] !== driven[chain][cycle - delay]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    int flops = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (!pattern_at(chain, length[chain])) begin
        int found = -1;
        for (int delay = 0; delay + WINDOW <= cycles && found < 0; delay++) begin
          if (pattern_at(chain, delay)) found = delay;
        end
        failures++;
        if (found < 0) begin
          $error("chain %0d: the pattern never reaches scan_out[%0d] (%0d flops listed)", chain, chain,
                 length[chain]);
        end else begin
          $error("chain %0d: the pattern reaches scan_out[%0d] after %0d cycles, %0d flops listed", chain,
                 chain, found, length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
  endtask

  initial begin
    #(SCAN_PERIOD * (MAX_CYCLES + 16));
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule

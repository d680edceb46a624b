`timescale 1ns/1fs
// Capture pulses of both on-chip clock controllers, measured at their clock roots.
module capture_tb;
  localparam realtime AFE_PERIOD = 8.333;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime CAPTURE_TIME = 160.0;   // scan_en low, about 20 functional cycles
  localparam realtime TOLERANCE = 0.002;
  localparam int PATTERNS = 8;
  localparam int SHIFT_CYCLES = 6;
  localparam int CHAINS = 19;

  // CLOCKS
  // The core period is the speed grade's, given as +core_period_ns
  realtime core_period;
  logic core_clk = 1'b0;
  logic afe_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period)) $fatal(1, "CAPTURE FAIL: no +core_period_ns=PERIOD given");
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
  end

  // PORTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_core = 1'b0;
  logic test_occ_afe = 1'b0;
  logic rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dinard_mps dut (
    .core_clk       (core_clk),
    .afe_clk        (afe_clk),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (rst_n),
    .afe_rst_n      (rst_n),
    .ring_rst_n     (rst_n),
    .sample_valid   (sample_valid),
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
    .test_occ_core  (test_occ_core),
    .test_occ_afe   (test_occ_afe),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK ROOTS
  // The output pin of each controller's mode mux drives its domain's tree
`ifndef CORE_ROOT
  `define CORE_ROOT dut.\u_occ_core.u_mode_mux.u_mux .X
`endif
`ifndef AFE_ROOT
  `define AFE_ROOT dut.\u_occ_afe.u_mode_mux.u_mux .X
`endif
  wire core_root = `CORE_ROOT;
  wire afe_root = `AFE_ROOT;

  root_monitor #(.NAME("core")) core_monitor (.root(core_root));
  root_monitor #(.NAME("afe")) afe_monitor (.root(afe_root));

  // BUFFER READS
  // Each buffer's B_CLK and its edge registers hang under one gate that the read phase opens on every other
  // edge. Whatever state the chains load, a capture pulse pair clocks each buffer and its registers once,
  // the macro of the loaded phase first, so no read is launched and loaded in one capture.
`ifndef READ_PHASE
  `define READ_PHASE dut.\u_mixer.read_phase$_DFF_PP0_ .Q
`endif
  wire read_phase = `READ_PHASE;
  wire [3:0] read_clock = {dut.\u_buf3.u_mem .B_CLK, dut.\u_buf2.u_mem .B_CLK,
                           dut.\u_buf1.u_mem .B_CLK, dut.\u_buf0.u_mem .B_CLK};
  wire [3:0] edge_clock = {dut.\u_mixer.buf_edge3[0]$_DFF_P_ .CLK, dut.\u_mixer.buf_edge2[0]$_DFF_P_ .CLK,
                           dut.\u_mixer.buf_edge1[0]$_DFF_P_ .CLK, dut.\u_mixer.buf_edge0[0]$_DFF_P_ .CLK};

  int failures = 0;
  bit read_armed = 1'b0;
  int read_pulses [4];
  int edge_pulses [4];
  int first_buffer;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_read
    always @(posedge read_clock[buffer]) begin
      if (read_armed) begin
        if (read_pulses[buffer] == 0 && edge_pulses[buffer] == 0 && first_buffer < 0) first_buffer = buffer;
        read_pulses[buffer]++;
      end
    end

    always @(posedge edge_clock[buffer]) begin
      if (read_armed) edge_pulses[buffer]++;
    end
  end

  int phase_patterns [2];

  // Called at the end of each capture, with the phase loaded when scan_en fell
  task automatic check_reads(bit core_selected, logic loaded_phase);
    for (int buffer = 0; buffer < 4; buffer++) begin
      automatic int expected = core_selected ? 1 : 0;
      if (read_pulses[buffer] != expected || edge_pulses[buffer] != expected) begin
        $error("u_buf%0d: %0d B_CLK and %0d edge-register pulses in capture, expected %0d", buffer,
               read_pulses[buffer], edge_pulses[buffer], expected);
        failures++;
      end
    end
    if (core_selected) begin
      if ($isunknown(loaded_phase)) begin
        $error("read phase %b when scan_en fell", loaded_phase);
        failures++;
      end else begin
        phase_patterns[loaded_phase]++;
        if (first_buffer % 2 != loaded_phase) begin
          $error("u_buf%0d pulsed first with the read phase loaded at %0d", first_buffer, loaded_phase);
          failures++;
        end
      end
    end
  endtask

`ifdef GATED_BANKS
  // GATED BANKS
  // One gated bank per domain, watched at a register clock pin behind its gate. Each pattern loads the
  // gate's enable registers by shift, with values that set or clear the enable through both capture cycles.
  wire core_bank = dut.\u_mixer.word[0]$_DFF_PP0_ .CLK;
  wire afe_bank = dut.\u_capture.word[0]$_DFF_P_ .CLK;

  root_monitor #(.NAME("core bank")) core_bank_monitor (.root(core_bank));
  root_monitor #(.NAME("afe bank")) afe_bank_monitor (.root(afe_bank));

  initial begin
    #0;
    core_bank_monitor.period = core_period;
    afe_bank_monitor.period = AFE_PERIOD;
  end

  // CHAIN LENGTHS AND LOADED REGISTERS
  int length [CHAINS];
  int longest;
  string load_domain [$];
  int load_chain [$];
  int load_position [$];
  bit load_set [$];
  bit load_clear [$];

  initial begin
    string path;
    int file;
    int chain;
    int position;
    int set_value;
    int clear_value;
    string domain;
    string name;
    int core_rows;
    int afe_rows;

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "CAPTURE FAIL: no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "CAPTURE FAIL: cannot open %s", path);
    foreach (length[index]) length[index] = -1;
    while ($fscanf(file, "%d %d", chain, position) == 2) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "CAPTURE FAIL: chain %0d out of range in %s", chain, path);
      length[chain] = position;
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] < 1) $fatal(1, "CAPTURE FAIL: no length for chain %0d in %s", index, path);
      if (length[index] > longest) longest = length[index];
    end

    if (!$value$plusargs("gate_pattern=%s", path)) $fatal(1, "CAPTURE FAIL: no +gate_pattern=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "CAPTURE FAIL: cannot open %s", path);
    while ($fscanf(file, "%s %d %d %d %d %s", domain, chain, position, set_value, clear_value, name) == 6) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
        $fatal(1, "CAPTURE FAIL: %s at chain %0d position %0d is outside the chains", name, chain, position);
      end
      load_domain.push_back(domain);
      load_chain.push_back(chain);
      load_position.push_back(position);
      load_set.push_back(set_value[0]);
      load_clear.push_back(clear_value[0]);
    end
    $fclose(file);
    core_rows = 0;
    afe_rows = 0;
    foreach (load_domain[row]) begin
      if (load_domain[row] == "core") core_rows++;
      else if (load_domain[row] == "afe") afe_rows++;
      else $fatal(1, "CAPTURE FAIL: domain %s in %s", load_domain[row], path);
    end
    if (core_rows == 0 || afe_rows == 0) begin
      $fatal(1, "CAPTURE FAIL: %s loads %0d core and %0d afe registers", path, core_rows, afe_rows);
    end
  end

  // A full load of the longest chain, random but for the listed registers of the domain. The bit for
  // position p enters at the (p + 1)th edge from the end, so chains of every length hold it at the last edge.
  task automatic load(string domain, bit enabled);
    logic [CHAINS-1:0] stream [] = new[longest];

    foreach (stream[cycle]) stream[cycle] = CHAINS'($urandom);
    foreach (load_domain[row]) begin
      if (load_domain[row] == domain) begin
        stream[longest - 1 - load_position[row]][load_chain[row]] = enabled ? load_set[row] : load_clear[row];
      end
    end
    foreach (stream[cycle]) begin
      scan_in = stream[cycle];
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask
`endif

  // PATTERNS
  logic loaded_phase;
  realtime fall_time;
  realtime first_pulse [string][$];     // delay from the fall of scan_en to the first pulse, per root

  task automatic shift(int cycles);
    repeat (cycles) begin
      scan_in = CHAINS'($urandom);
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask

  task automatic check_pulses(string name, realtime rises [$], int expected, realtime period);
    if (rises.size() != expected) begin
      $error("%s root: %0d pulses in capture, expected %0d", name, rises.size(), expected);
      failures++;
      return;
    end
    for (int pulse = 1; pulse < rises.size(); pulse++) begin
      if (rises[pulse] - rises[pulse - 1] < period - TOLERANCE ||
          rises[pulse] - rises[pulse - 1] > period + TOLERANCE) begin
        $error("%s root: capture pulses %0.3f ns apart, expected %0.4f", name,
               rises[pulse] - rises[pulse - 1], period);
        failures++;
      end
    end
  endtask

  initial begin
    #0;
    core_monitor.period = core_period;
    afe_monitor.period = AFE_PERIOD;

    // The controllers are held in reset by test_mode low
    #50 rst_n = 1'b1;
    #50 test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    core_monitor.armed = 1'b1;
    afe_monitor.armed = 1'b1;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      automatic bit core_selected = (pattern % 2 == 0);
      automatic realtime offset = 3.0 + 2.3 * pattern;

      test_occ_core = core_selected;
      test_occ_afe = !core_selected;
      // Without chains the read phase toggles on every shift edge, so an odd count in every other core
      // pattern gives both phases there too
      shift(SHIFT_CYCLES + (pattern / 2) % 2);

      // scan_clk rests low through capture, and scan_en falls at a new phase each pattern
      #(offset);
      core_monitor.rises.delete();
      afe_monitor.rises.delete();
      read_pulses = '{default: 0};
      edge_pulses = '{default: 0};
      first_buffer = -1;
      loaded_phase = read_phase;
      read_armed = 1'b1;
      scan_en = 1'b0;
      fall_time = $realtime;
      #(CAPTURE_TIME);
      read_armed = 1'b0;
      scan_en = 1'b1;
      #(SCAN_PERIOD / 2);

`ifndef GATED_BANKS
      // The final netlist loads the read phase by shift only in the gated-bank patterns below
      check_reads(core_selected, loaded_phase);
`endif
      check_pulses("core", core_monitor.rises, core_selected ? 2 : 0, core_period);
      check_pulses("afe", afe_monitor.rises, core_selected ? 0 : 2, AFE_PERIOD);
      if (core_selected && core_monitor.rises.size() > 0) first_pulse["core"].push_back(core_monitor.rises[0] - fall_time);
      if (!core_selected && afe_monitor.rises.size() > 0) first_pulse["afe"].push_back(afe_monitor.rises[0] - fall_time);
    end
    shift(SHIFT_CYCLES);

`ifdef GATED_BANKS
    core_bank_monitor.armed = 1'b1;
    afe_bank_monitor.armed = 1'b1;
    for (int pattern = 0; pattern < 4; pattern++) begin
      automatic bit core_selected = (pattern < 2);
      automatic bit enabled = (pattern % 2 == 0);

      // in_valid takes sample_valid at the first edge, so the afe patterns hold it at 1
      test_occ_core = core_selected;
      test_occ_afe = !core_selected;
      sample_valid = !core_selected;
      load(core_selected ? "core" : "afe", enabled);

      #(3.0 + 2.3 * pattern);
      core_bank_monitor.rises.delete();
      afe_bank_monitor.rises.delete();
      read_pulses = '{default: 0};
      edge_pulses = '{default: 0};
      first_buffer = -1;
      loaded_phase = read_phase;
      read_armed = 1'b1;
      scan_en = 1'b0;
      #(CAPTURE_TIME);
      read_armed = 1'b0;
      check_reads(core_selected, loaded_phase);
      check_pulses("core bank", core_bank_monitor.rises, core_selected && enabled ? 2 : 0, core_period);
      check_pulses("afe bank", afe_bank_monitor.rises, !core_selected && enabled ? 2 : 0, AFE_PERIOD);
      scan_en = 1'b1;
      #(SCAN_PERIOD / 2);
      sample_valid = 1'b0;
    end
    shift(SHIFT_CYCLES);
    failures += core_bank_monitor.faults + afe_bank_monitor.faults;
    $display("CAPTURE gated banks: 4 patterns loaded in %0d shift cycles, %0d core and %0d afe bank pulses measured",
             longest, core_bank_monitor.pulses, afe_bank_monitor.pulses);
`endif

    foreach (first_pulse[name]) begin
      automatic realtime period = (name == "core") ? core_period : AFE_PERIOD;
      automatic realtime earliest = first_pulse[name].min()[0];
      automatic realtime latest = first_pulse[name].max()[0];
      $display("CAPTURE %s root: first pulse %0.3f to %0.3f ns after scan_en fell (%0.2f to %0.2f periods)", name,
               earliest, latest, earliest / period, latest / period);
    end

    for (int phase = 0; phase < 2; phase++) begin
      if (phase_patterns[phase] == 0) begin
        $error("no core pattern loaded read phase %0d", phase);
        failures++;
      end
    end
    $display("CAPTURE buffer reads: core patterns with read phase 0 and 1 loaded: %0d and %0d, one B_CLK and edge-register pulse per buffer each",
             phase_patterns[0], phase_patterns[1]);

    failures += core_monitor.faults + afe_monitor.faults;
    if (failures == 0) begin
      $display("CAPTURE PASS: %0d patterns, %0d core and %0d afe root pulses measured", PATTERNS,
               core_monitor.pulses, afe_monitor.pulses);
    end else begin
      $display("CAPTURE FAIL: %0d faults", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "CAPTURE FAIL: watchdog");
  end

endmodule

// Width of every high and low phase of a clock root, and the rising edges since the last clear.
module root_monitor #(
  parameter string NAME = "core"
) (
  input wire root
);
  realtime period = 0.0;                // set by the bench before it arms the monitor

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime rises [$];
  bit armed = 1'b0;                     // test_mode is static, so its own edge is not judged
  int pulses = 0;
  int faults = 0;

  always @(root) begin
    if (armed) begin
      if ($isunknown(root)) begin
        $error("%s root is %b at %0.3f ns", NAME, root, $realtime);
        faults++;
      end else if (root) begin
        if (last_fall >= 0.0 && $realtime - last_fall < 0.4 * period) begin
          $error("%s root: low for %0.3f ns before %0.3f ns", NAME, $realtime - last_fall, $realtime);
          faults++;
        end
        last_rise = $realtime;
        rises.push_back($realtime);
        pulses++;
      end else begin
        if (last_rise >= 0.0 && $realtime - last_rise < 0.4 * period) begin
          $error("%s root: pulse of %0.3f ns at %0.3f ns", NAME, $realtime - last_rise, last_rise);
          faults++;
        end
        last_fall = $realtime;
      end
    end
  end

endmodule

// Ring node testbench that judges every byte at the ring output around ring resets.
`timescale 1ns/1ps
module mps_ring_reset_tb;

  localparam int FRAME_BYTES = 21;
  localparam int FRAMES = 64;
  localparam int PLAN_SIZE = 2048;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime AFE_PERIOD = 8.333;
  localparam realtime RESET_DELAY = 10.0;    // after the ring_clk edge
  localparam realtime RESET_MIN = 160.0;
  localparam realtime CORE_WAKE = 3000.0;
  localparam realtime WATCHDOG = 100000.0;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0001;
  localparam logic [15:0] ADDR_THRESH = 16'h0008;
  localparam logic [31:0] ID_VALUE     = 32'h4D505318;
  localparam logic [31:0] THRESH_RESET = 32'h00000040;
  localparam logic [31:0] THRESH_BITS  = 32'h0000FFFF;
  localparam logic [7:0]  READ  = 8'h00;
  localparam logic [7:0]  WRITE = 8'h80;
  localparam logic [7:0]  ST_ACCEPTED = 8'h01;

  // ring reset action after the edge that takes a byte
  localparam logic [1:0] KEEP = 2'd0;
  localparam logic [1:0] FALL = 2'd1;
  localparam logic [1:0] RISE = 2'd2;

  // CLOCKS AND PORTS
  real core_period = 6.9444;

  logic core_clk = 1'b0;
  logic afe_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic afe_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic         freq_valid;
  logic [3:0]   freq_pen;
  logic [23:0]  freq_word;
  logic         coil_out_valid;
  logic [127:0] coil_out_data;
  logic         report_valid;
  logic [63:0]  report_data;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [18:0]  scan_out;

  dinard_mps dut (
    .core_clk       (core_clk),
    .afe_clk        (afe_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .afe_rst_n      (afe_rst_n),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (1'b0),
    .sample_first   (1'b0),
    .sample_last    (1'b0),
    .sample_data    (12'h000),
    .freq_valid     (freq_valid),
    .freq_pen       (freq_pen),
    .freq_word      (freq_word),
    .coil_in_valid  (1'b0),
    .coil_in_data   (128'h0),
    .coil_out_valid (coil_out_valid),
    .coil_out_data  (coil_out_data),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .test_occ_core  (1'b0),
    .test_occ_afe   (1'b0),
    .scan_in        (19'h0),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.9444;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(AFE_PERIOD / 2.0) afe_clk = ~afe_clk;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ERRORS
  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0) first_failure = text;
    errors++;
    if (errors <= 30) $display("MISMATCH at %0.1f ns: %s", $realtime, text);
  endfunction

  // FRAMES
  string       case_name = "start";
  string       frame_name [FRAMES];
  logic [7:0]  frame_byte [FRAMES][FRAME_BYTES];
  int          frame_first [FRAMES];     // plan slot of byte 0
  bit          frame_taken [FRAMES];
  logic [31:0] frame_answer [FRAMES];
  logic [7:0]  frame_seen [FRAMES][FRAME_BYTES];
  bit          frame_leaked [FRAMES];
  int          frame_count = 0;
  logic [31:0] thresh = THRESH_RESET;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    logic       leaves;    // must leave with ring_out_frame high
    logic [1:0] action;
    int         id;
    int         index;
  } slot_t;

  localparam slot_t IDLE = '{frame: 1'b0, data: 8'h00, leaves: 1'b0, action: KEEP, id: -1, index: 0};

  slot_t plan [PLAN_SIZE];
  int    plan_length = 0;
  int    plan_next = 0;

  // Answer of a taken frame, with THRESH followed through accepted writes
  function automatic logic [31:0] answer_of(input logic [7:0] command, input logic [15:0] addr,
                                            input logic [31:0] data);
    if (addr == ADDR_ID) return command[7] ? 32'h0 : ID_VALUE;
    if (addr != ADDR_THRESH) fail($sformatf("bench: no answer known for %04h", addr));
    if (command[7]) thresh = data & THRESH_BITS;
    return thresh;
  endfunction

  // The first leaving bytes of the frame must leave with ring_out_frame high, the rest must not
  function automatic int push_frame(input string letter, input logic [7:0] hop, input logic [7:0] command,
                                    input logic [15:0] addr, input logic [31:0] data, input int leaving);
    int id = frame_count;
    if (id >= FRAMES || plan_length + FRAME_BYTES > PLAN_SIZE) begin
      fail("bench: plan too long");
      return 0;
    end
    frame_count++;
    frame_name[id] = $sformatf("%s frame %s (hop %0d, %s of %04h)", case_name, letter, hop,
                               command[7] ? "write" : "read", addr);
    frame_byte[id][0] = hop;
    frame_byte[id][1] = command;
    frame_byte[id][2] = addr[15:8];
    frame_byte[id][3] = addr[7:0];
    frame_byte[id][4] = data[31:24];
    frame_byte[id][5] = data[23:16];
    frame_byte[id][6] = data[15:8];
    frame_byte[id][7] = data[7:0];
    for (int i = 8; i < FRAME_BYTES; i++) frame_byte[id][i] = 8'(37 * id + 11 * i + 5);
    frame_taken[id] = hop == 8'd0 && leaving == FRAME_BYTES;
    frame_answer[id] = frame_taken[id] ? answer_of(command, addr, data) : 32'h0;
    frame_leaked[id] = 1'b0;
    frame_first[id] = plan_length;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      plan[plan_length] = '{frame: 1'b1, data: frame_byte[id][i], leaves: i < leaving, action: KEEP, id: id, index: i};
      plan_length++;
    end
    return id;
  endfunction

  function automatic int gap(input int cycles);
    int first = plan_length;
    for (int i = 0; i < cycles; i++) begin
      plan[plan_length] = IDLE;
      plan[plan_length].data = 8'(plan_length * 13);
      plan_length++;
    end
    return first;
  endfunction

  function automatic void reset_after(input int slot, input logic [1:0] action);
    plan[slot].action = action;
  endfunction

  function automatic int byte_slot(input int id, input int index);
    return frame_first[id] + index;
  endfunction

  // DRIVER AND OUTPUT CHECK
  // A byte driven at one falling edge is taken at the next rising edge and sampled at the ring output
  // one falling edge later.
  slot_t   sent = IDLE;
  bit      checks_on = 1'b0;
  realtime rise_delay = RESET_DELAY;
  realtime ring_fall_t = 0.0;

  function automatic void judge_answer(input int id);
    logic [31:0] data = {frame_seen[id][16], frame_seen[id][17], frame_seen[id][18], frame_seen[id][19]};
    logic [7:0]  status = frame_seen[id][20];
    if (data !== frame_answer[id] || status !== ST_ACCEPTED)
      fail($sformatf("%s answered %h with status %h, expected %h with status %h", frame_name[id], data,
                     status, frame_answer[id], ST_ACCEPTED));
  endfunction

  function automatic void check_output(input slot_t slot);
    logic [7:0] expected;
    if (ring_rst_n === 1'b0) begin
      if (ring_out_frame !== 1'b0) fail($sformatf("ring_out_frame %b while ring_rst_n is low", ring_out_frame));
      return;
    end
    if (!slot.leaves) begin
      if (ring_out_frame === 1'b0) return;
      if (slot.id < 0) begin
        fail($sformatf("ring_out_frame %b with no frame sent (%s)", ring_out_frame, case_name));
      end else if (!frame_leaked[slot.id]) begin
        frame_leaked[slot.id] = 1'b1;
        fail($sformatf("%s: byte %0d left with ring_out_frame %b as %h, sent as %h", frame_name[slot.id],
                       slot.index, ring_out_frame, ring_out_data, frame_byte[slot.id][slot.index]));
      end
      return;
    end
    if (ring_out_frame !== 1'b1) begin
      fail($sformatf("%s: byte %0d left with ring_out_frame %b", frame_name[slot.id], slot.index, ring_out_frame));
      return;
    end
    frame_seen[slot.id][slot.index] = ring_out_data;
    if (frame_taken[slot.id] && slot.index >= 16) begin
      if (slot.index == FRAME_BYTES - 1) judge_answer(slot.id);
      return;
    end
    expected = frame_byte[slot.id][slot.index] - ((slot.index == 0) ? 8'd1 : 8'd0);
    if (ring_out_data !== expected)
      fail($sformatf("%s: byte %0d left as %h, expected %h", frame_name[slot.id], slot.index, ring_out_data, expected));
  endfunction

  always @(negedge ring_clk) begin
    if (checks_on) check_output(sent);
    sent = IDLE;
    if (plan_next < plan_length) begin
      sent = plan[plan_next];
      plan_next++;
    end
    ring_in_frame <= sent.frame;
    ring_in_data <= sent.data;
  end

  always @(posedge ring_clk) begin
    if (sent.action == FALL) begin
      #(RESET_DELAY);
      ring_rst_n = 1'b0;
      ring_fall_t = $realtime;
    end else if (sent.action == RISE) begin
      #(rise_delay);
      if ($realtime - ring_fall_t < RESET_MIN - 0.01) fail("bench: ring reset shorter than 160 ns");
      ring_rst_n = 1'b1;
    end
  end

  // Builds start on a rising edge, away from the driver
  task automatic begin_case(input string name);
    @(posedge ring_clk);
    case_name = name;
    plan_length = 0;
    plan_next = 0;
    rise_delay = RESET_DELAY;
  endtask

  task automatic play();
    while (plan_next < plan_length) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
  endtask

  // RESUME
  // After one idle cycle the node must take and forward frames again. D shows that no unframed write
  // reached THRESH before it.
  task automatic resume(input logic [31:0] value);
    void'(gap(1));
    void'(push_frame("D", 8'd0, READ, ADDR_THRESH, 32'h0, FRAME_BYTES));
    void'(push_frame("E", 8'd0, WRITE, ADDR_THRESH, value, FRAME_BYTES));
    void'(push_frame("F", 8'd0, READ, ADDR_THRESH, 32'h0, FRAME_BYTES));
    void'(push_frame("G", 8'd0, READ, ADDR_ID, 32'h0, FRAME_BYTES));
    void'(push_frame("H", 8'd7, WRITE, ADDR_CTRL, 32'hFFFFFFFF, FRAME_BYTES));
    void'(gap(3));
  endtask

  // RELEASE INSIDE A FRAME
  // A frame cut by a reset that falls after the edge taking its byte k leaves bytes 0 to k-1. Byte k
  // is launched on that edge and cleared 10 ns later.
  task automatic test_inside();
    int release_bytes [3] = '{18, 16, 15};
    int a;
    for (int k = 0; k < 3; k++) begin
      begin_case($sformatf("inside/%0d", release_bytes[k]));
      void'(gap(2));
      a = push_frame("A", 8'd1, READ, ADDR_ID, 32'h0, 10);
      reset_after(byte_slot(a, 10), FALL);
      reset_after(byte_slot(a, release_bytes[k]), RISE);
      void'(push_frame("B", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0));
      void'(push_frame("C", 8'd0, READ, ADDR_THRESH, 32'h0, 0));
      resume(32'hA5A55600 + 32'(k));
      play();
    end
  endtask

  // RELEASE AT A FRAME BOUNDARY
  task automatic test_boundary();
    int p, q;

    // release between byte 20 of P and byte 0 of Q
    begin_case("boundary/after-p");
    void'(gap(2));
    p = push_frame("P", 8'd2, READ, ADDR_CTRL, 32'h0, 12);
    reset_after(byte_slot(p, 12), FALL);
    reset_after(byte_slot(p, 20), RISE);
    void'(push_frame("Q", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0));
    void'(push_frame("R", 8'd0, READ, ADDR_THRESH, 32'h0, 0));
    void'(push_frame("S", 8'd1, WRITE, ADDR_CTRL, 32'h00000003, 0));
    resume(32'h00005610);
    play();

    // Q lies wholly inside the reset
    begin_case("boundary/over-q");
    void'(gap(2));
    p = push_frame("P", 8'd3, READ, ADDR_ID, 32'h0, 20);
    reset_after(byte_slot(p, 20), FALL);
    q = push_frame("Q", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0);
    reset_after(byte_slot(q, 20), RISE);
    void'(push_frame("R", 8'd0, READ, ADDR_THRESH, 32'h0, 0));
    void'(push_frame("S", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0));
    resume(32'h00005611);
    play();

    // release 5 ns ahead of the edge that takes byte 0 of Q
    begin_case("boundary/late");
    rise_delay = RING_PERIOD - 5.0;
    void'(gap(2));
    p = push_frame("P", 8'd5, WRITE, ADDR_THRESH, 32'h00001234, 16);
    reset_after(byte_slot(p, 16), FALL);
    reset_after(byte_slot(p, 20), RISE);
    void'(push_frame("Q", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0));
    void'(push_frame("R", 8'd0, READ, ADDR_ID, 32'h0, 0));
    resume(32'h00005612);
    play();
  endtask

  // FRAMES CUT BY THE RESET
  task automatic test_cut();
    int a, b, idle;

    // a THRESH write cut before byte 7, and a second write right behind it
    begin_case("cut/write");
    void'(gap(2));
    a = push_frame("A", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 5);
    reset_after(byte_slot(a, 5), FALL);
    reset_after(byte_slot(a, 9), RISE);
    void'(push_frame("B", 8'd0, WRITE, ADDR_THRESH, 32'h00004321, 0));
    void'(push_frame("C", 8'd2, READ, ADDR_ID, 32'h0, 0));
    resume(32'h00005620);
    play();

    // B starts inside the reset and runs at the release
    begin_case("cut/tail");
    void'(gap(2));
    a = push_frame("A", 8'd4, READ, ADDR_CTRL, 32'h0, 17);
    reset_after(byte_slot(a, 17), FALL);
    b = push_frame("B", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0);
    reset_after(byte_slot(b, 1), RISE);
    void'(push_frame("C", 8'd0, READ, ADDR_THRESH, 32'h0, 0));
    void'(push_frame("X", 8'd1, READ, ADDR_ID, 32'h0, 0));
    resume(32'h00005621);
    play();

    // the reset falls while the ring is idle, and B starts one cycle later
    begin_case("cut/idle");
    idle = gap(3);
    reset_after(idle + 1, FALL);
    b = push_frame("B", 8'd0, WRITE, ADDR_THRESH, 32'h00001234, 0);
    reset_after(byte_slot(b, 3), RISE);
    void'(push_frame("C", 8'd0, READ, ADDR_THRESH, 32'h0, 0));
    resume(32'h00005622);
    play();
  endtask

  // MAIN
  string test_name = "inside";

  initial begin
    void'($value$plusargs("test=%s", test_name));

    #1.0;
    core_rst_n = 1'b0;
    afe_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checks_on = 1'b1;
    #212.0;
    core_rst_n = 1'b1;
    afe_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(CORE_WAKE);
    $display("test %s core period %0.4f ns", test_name, core_period);

    case (test_name)
      "inside":   test_inside();
      "boundary": test_boundary();
      "cut":      test_cut();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d frames sent", frame_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches, first: %s", errors, first_failure);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

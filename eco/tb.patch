--- a/tb/mps_tb.sv
+++ b/tb/mps_tb.sv
@@ -23,6 +23,9 @@
   localparam logic [15:0] ADDR_COEFL    = 16'h2000;
   localparam logic [15:0] ADDR_COEFH    = 16'h2100;
 
+  // metal revision 1 in ID bits 7:4
+  localparam logic [31:0] ID_VALUE = 32'h4D505310 | 32'(PENS);
+
   localparam logic [7:0] ST_ACCEPTED = 8'h01;
   localparam logic [7:0] ST_BAD      = 8'h02;
   localparam logic [7:0] ST_LATE     = 8'h04;
@@ -120,10 +123,20 @@
     forever #(afe_period / 2.0) afe_clk = ~afe_clk;
   end
 
+  // ring_stretch lengthens the next low phase of ring_clk once
+  realtime ring_stretch = 0.0;
+
   initial begin
     ring_clk = 1'b0;
     pause(2.9);
-    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
+    forever begin
+      #(ring_period / 2.0) ring_clk = 1'b1;
+      #(ring_period / 2.0) ring_clk = 1'b0;
+      if (ring_stretch > 0.0) begin
+        pause(ring_stretch);
+        ring_stretch = 0.0;
+      end
+    end
   end
 
   // scan_hold keeps scan_clk low from its next toggle
@@ -179,6 +192,12 @@
   int              cnt_lo [8];
   int              cnt_hi [8];
 
+  // reports_lost reads 1 after lost_sure_t and 0 before lost_maybe_t
+  localparam int LOST_SETTLE = 150;
+  realtime lost_maybe_t = NEVER;
+  realtime lost_sure_t = NEVER;
+  realtime lost_reset_t = 0.0;
+
   // run level as the core sees it at burst start
   logic    run_prev = 1'b0;
   realtime run_change_lo = 0.0;
@@ -435,6 +454,9 @@
         side_held[s] = 1'b1;
       end
     core_in_reset = 1'b1;
+    lost_maybe_t = NEVER;
+    lost_sure_t = NEVER;
+    lost_reset_t = t;
     ctrl_run = 1'b0;
     run_prev = 1'b0;
     run_change_lo = t;
@@ -590,6 +612,7 @@
   // AFE DRIVER
   // One process drives the sample port, and tests queue windows and idle stretches.
   bit afe_gaps = 1'b1;
+  bit afe_hold = 1'b0;   // a test drives the sample port itself
   int afe_req_slot [$];
   int afe_req_error [$];
   int afe_req_len [$];
@@ -621,6 +644,7 @@
     bit first, last, started;
     forever begin
       @(negedge afe_clk);
+      if (afe_hold) continue;
       if (afe_req_slot.size() == 0) begin
         afe_put_idle();
         continue;
@@ -795,6 +819,8 @@
       fail("bench: report FIFO near full while report_ready is random");
     if (occupancy + enabled > FIFO_DEPTH) begin
       count_event(ADDR_RPTDROP, 1'b1);
+      if (lost_maybe_t == NEVER) lost_maybe_t = $realtime;
+      if (lost_sure_t == NEVER) lost_sure_t = $realtime + cycles(LOST_SETTLE);
     end else begin
       for (int p = 0; p < PENS; p++)
         if (ctrl_pens[p]) report_q.push_back(report[p]);
@@ -928,6 +954,8 @@
   int          rq_length [16];
   int          rq_expect [16];    // -1 raw, 0 refused, 1 accepted, 2 any outcome
   bit          rq_gapless [16];   // starts right after byte 20 of the frame before
+  realtime     rq_t7 [16];
+  realtime     rq_t16 [16];
   logic [31:0] rs_data [16];
   logic [7:0]  rs_status [16];
 
@@ -1030,10 +1058,12 @@
           ring_byte = i;
           if (i == 7) begin
             ring_t7 = $realtime + ring_period / 2.0;
+            rq_t7[id] = ring_t7;
             ring_byte7(id);
           end
           if (i == 16) begin
             ring_t16 = $realtime + ring_period / 2.0;
+            rq_t16[id] = ring_t16;
             if (rq_command[id][7] && rq_addr[id] == ADDR_CTRL) run_change_hi = ring_t16;
           end
           -> ring_byte_ev;
@@ -1127,7 +1157,7 @@
     case (addr_kind(addr))
       1: begin
         case (addr)
-          ADDR_ID: value = 32'h4D505300 | 32'(PENS);
+          ADDR_ID: value = ID_VALUE;
           ADDR_CTRL: value = {8'h00, 8'(ctrl_pens), 14'h0, ctrl_track, ctrl_run};
           ADDR_STATUS: known = 1'b0;
           ADDR_THRESH: value = {16'h0, thresh};
@@ -1220,6 +1250,7 @@
         apply_write(addr, data);
       end else begin
         expected_read(addr, value, known, lo, hi);
+        if (addr == ADDR_STATUS) judge_status(id, rdata);
         if (lo >= 0) begin
           if (int'(rdata) < lo || int'(rdata) > hi)
             fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, rdata, lo, hi));
@@ -1235,6 +1266,26 @@
     end
     if (write && addr == ADDR_CTRL && status !== ST_ACCEPTED && status !== ST_LATE) ctrl_run = run_prev;
     if (write && addr_kind(addr) == 2) fq_write_inflight = 1'b0;
+    if (write && addr == ADDR_STATUS && data[4] && (status === ST_ACCEPTED || status === ST_LATE || cut))
+      lost_cleared(id, status === ST_ACCEPTED && !cut);
+  endfunction
+
+  // The access is taken in the core between bytes 7 and 16 of its frame.
+  function automatic void judge_status(input int id, input logic [31:0] rdata);
+    if (rdata[31:5] !== '0) fail($sformatf("STATUS %h has unused bits set", rdata));
+    if (rq_t7[id] < lost_reset_t) return;
+    if (rq_t16[id] < lost_maybe_t && rdata[4] !== 1'b0)
+      fail($sformatf("STATUS %h with reports_lost set and no reports dropped", rdata));
+    if (rq_t7[id] > lost_sure_t && rdata[4] !== 1'b1)
+      fail($sformatf("STATUS %h with reports_lost clear after a burst's reports were dropped", rdata));
+  endfunction
+
+  // A clear that may meet a pending drop, or may not have taken effect, leaves the flag unknown
+  // until the next drop or clear.
+  function automatic void lost_cleared(input int id, input bit certain);
+    if (lost_maybe_t > rq_t16[id]) return;
+    if (certain && lost_sure_t < rq_t7[id]) lost_maybe_t = NEVER;
+    lost_sure_t = NEVER;
   endfunction
 
   task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input int expect_ok,
@@ -1300,7 +1351,7 @@
   endtask
 
   task automatic check_registers();
-    reg_check_gapless(ADDR_ID, 2);
+    reg_check_gapless(ADDR_ID, 3);
     reg_check(ADDR_THRESH);
     reg_check_gapless(ADDR_BURSTS, 3);
     reg_check_gapless(ADDR_RETURNED, 2);
@@ -1310,7 +1361,13 @@
   task automatic check_status_idle();
     logic [31:0] value;
     reg_read(ADDR_STATUS, value);
-    if (value !== 32'h0) fail($sformatf("STATUS %h when idle", value));
+    if (value[3:0] !== 4'h0) fail($sformatf("STATUS %h when idle", value));
+  endtask
+
+  task automatic check_lost(input bit expected);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[4] !== expected) fail($sformatf("STATUS %h, reports_lost should read %b", value, expected));
   endtask
 
   // CONFIGURATION
@@ -1508,6 +1565,7 @@
     traffic(1);
     drain();
     check_registers();
+    lose_reports();
     // quiet reset with a refused frame inside, then a frame and a window at once
     repeat (50) @(negedge core_clk);
     fork
@@ -1522,7 +1580,10 @@
       end
     join
     fork
-      reg_write(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
+      begin
+        reg_check_gapless(ADDR_ID, 3);
+        reg_write(ADDR_CTRL, {8'h00, 8'hFF, 14'h0, 2'b11});
+      end
       traffic(2);
     join
     drain();
@@ -1547,7 +1608,9 @@
     traffic(1);
     drain();
     check_registers();
-    // a window from the first afe edge after the reset is lost in the synchronizer
+    // a window from the first afe edge after the reset is lost in the synchronizer, and
+    // reports_lost holds through the reset
+    lose_reports();
     traffic(1);
     pause(cycles(100));
     afe_rst_n = 1'b0;
@@ -1557,7 +1620,10 @@
     pause(0.5);
     afe_rst_n = 1'b1;
     afe_reset_release();
-    send_window(new_window(), 0, 0);
+    fork
+      send_window(new_window(), 0, 0);
+      reg_check_gapless(ADDR_ID, 3);
+    join
     traffic(1);
     // side 0 is still mixed when a window starts right after the synchronizer
     pause(cycles(100));
@@ -1582,6 +1648,26 @@
     start_pens({PENS{1'b1}}, 1'b1);
     traffic(1);
     drain();
+    lose_reports();
+
+    // A STATUS read whose first byte is taken by the first ring edge after a ring reset. The node
+    // may still be in reset then and pass the frame unanswered, but the frames behind it must be
+    // answered.
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    fork
+      ring_request(8'h00, 8'h00, ADDR_STATUS, '0, 21, -1, rdata, status);
+      begin
+        do @(ring_byte_ev); while (ring_byte != 0);
+        pause(0.25 * ring_period);
+        ring_cut = 1'b1;
+        ring_rst_n = 1'b1;
+      end
+    join
+    if (status === ST_ACCEPTED && rdata !== 32'h10)
+      fail($sformatf("STATUS %h in the first ring cycle after a ring reset", rdata));
+    reg_check_gapless(ADDR_ID, 3);
+
     // ring reset at each cycle of a write frame
     for (int i = 0; i < 23; i++) begin
       case (i % 3)
@@ -1767,8 +1853,18 @@
     start_pens({PENS{1'b1}}, 1'b1);
     traffic(4);
     while (cand_q.size() > 0) @(negedge core_clk);
-    repeat (100) @(negedge core_clk);
+    repeat (LOST_SETTLE) @(negedge core_clk);
     reg_check(ADDR_RPTDROP);
+
+    // reports_lost holds through a STATUS write without bit 4 and clears with it
+    check_lost(1'b1);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFEF);
+    check_lost(1'b1);
+    check_registers();
+    reg_write(ADDR_STATUS, 32'h0000_0010);
+    check_lost(1'b0);
+    check_registers();
+
     // eight free entries take a burst of eight exactly
     ready_pops_left = 8;
     ready_mode = 3;
@@ -1776,14 +1872,17 @@
     ready_mode = 2;
     traffic(1);
     while (cand_q.size() > 0) @(negedge core_clk);
+    repeat (LOST_SETTLE) @(negedge core_clk);
+    check_lost(1'b0);
     ready_pops_left = 1;
     ready_mode = 3;
     while (ready_pops_left > 0) @(negedge core_clk);
     ready_mode = 2;
     traffic(1);
     while (cand_q.size() > 0) @(negedge core_clk);
-    repeat (100) @(negedge core_clk);
+    repeat (LOST_SETTLE) @(negedge core_clk);
     reg_check(ADDR_RPTDROP);
+    check_lost(1'b1);
     ready_mode = 0;
     traffic(2);
     drain();
@@ -2226,6 +2325,249 @@
     check_registers();
   endtask
 
+  // REPORTS LOST
+  // report_ready is held low until a burst's reports are dropped, then the FIFO is drained.
+  task automatic lose_reports();
+    int mode = ready_mode;
+    int dropped = cnt_lo[ADDR_RPTDROP];
+    ready_mode = 2;
+    for (int b = 0; b < 4 && cnt_lo[ADDR_RPTDROP] == dropped; b++) begin
+      traffic(1);
+      while (cand_q.size() > 0) @(negedge core_clk);
+    end
+    if (cnt_lo[ADDR_RPTDROP] == dropped) fail("bench: no burst dropped with report_ready low");
+    repeat (LOST_SETTLE) @(negedge core_clk);
+    check_lost(1'b1);
+    ready_mode = 0;
+    while (report_q.size() > 0) @(negedge core_clk);
+    ready_mode = mode;
+  endtask
+
+  // Places a frame so that the ring edge taking its byte 7 comes at t7. The low phase of ring_clk
+  // is stretched once while the ring is idle, and the frame starts on the falling edge 7.5 ring
+  // cycles before t7.
+  task automatic place_frame(input realtime t7, input bit write, input logic [15:0] addr,
+                             input logic [31:0] data, output logic [31:0] rdata, output logic [7:0] status);
+    realtime start = t7 - 7.5 * ring_period;
+    realtime fall;
+    int whole;
+    while (!ring_idle()) @(negedge ring_clk);
+    @(posedge ring_clk);
+    fall = $realtime + ring_period / 2.0;
+    whole = $rtoi((start - fall) / ring_period);
+    if (whole < 1) fail("bench: frame placed too close");
+    pause(1.0);
+    ring_stretch = start - fall - real'(whole) * ring_period;
+    while ($realtime < start - ring_period - 1.0) @(negedge ring_clk);
+    pause(1.0);
+    ring_request(8'h00, write ? 8'h80 : 8'h00, addr, data, 21, -1, rdata, status);
+    if (status !== ST_ACCEPTED) fail($sformatf("placed access to %h, status %h", addr, status));
+  endtask
+
+  // Probe bursts come from aligned windows sent back to back, so that the next window is captured
+  // while the last probe is judged. Each probe places one access whose byte 7 is taken half-way
+  // between core edges offset and offset + 1 after edge 0, and reads RPTDROP after the burst.
+  task automatic race_probe(input int offset, input bit write, input logic [15:0] addr,
+                            output logic [31:0] rdata, output logic [31:0] dropped);
+    realtime edge0;
+    logic [7:0] status;
+    @(window_end_ev);
+    @(posedge afe_clk);
+    @(posedge core_clk);
+    edge0 = $realtime;
+    place_frame(edge0 + (real'(offset) + 0.5) * core_period, write, addr, write ? 32'h10 : 32'h0,
+                rdata, status);
+    while (cand_q.size() > 0) @(negedge core_clk);
+    repeat (LOST_SETTLE) @(negedge core_clk);
+    reg_read(ADDR_RPTDROP, dropped);
+  endtask
+
+  // The read that first counts a dropped burst is taken in the cycle after the drop. A write of
+  // the same timing acts one cycle before its read-back, so it lands in the drop's own cycle.
+  task automatic test_lost_race();
+    logic [31:0] value, dropped, count;
+    int low, high, middle;
+    setup_pens(-1);
+    power_up(200.0);
+    afe_gaps = 1'b0;
+    ready_mode = 2;
+    load_coef(1'b0);
+    start_pens({PENS{1'b1}}, 1'b0);
+
+    // Two bursts fill the report FIFO, and the second gives the edge of the first frequency word.
+    traffic(1);
+    while (cand_q.size() > 0) @(negedge core_clk);
+    fork
+      repeat (12) aligned_window();
+      begin
+        @(window_end_ev);
+        @(posedge afe_clk);
+        @(posedge core_clk);
+        low = 0;
+        while (fq_pen.size() == 0) begin
+          @(posedge core_clk);
+          low++;
+        end
+        while (cand_q.size() > 0) @(negedge core_clk);
+        reg_read(ADDR_RPTDROP, count);
+
+        // first offset whose RPTDROP read counts the drop
+        high = low + 64;
+        while (high - low > 1) begin
+          middle = (low + high) / 2;
+          race_probe(middle, 1'b0, ADDR_RPTDROP, value, dropped);
+          if (dropped !== count + 1)
+            fail($sformatf("RPTDROP %0d after a probe burst, expected %0d", dropped, count + 1));
+          if (value === count) low = middle;
+          else if (value === count + 1) high = middle;
+          else fail($sformatf("RPTDROP read %0d during a dropped burst, expected %0d or %0d", value, count, count + 1));
+          count = dropped;
+          reg_write(ADDR_STATUS, 32'h10);
+        end
+        if (low == high - 64) fail("bench: no RPTDROP read before the drop");
+        $display("RPTDROP counts the drop from a read at edge %0d", high);
+
+        // STATUS reads on either side of the drop
+        for (int k = -1; k <= 0; k++) begin
+          race_probe(high + k, 1'b0, ADDR_STATUS, value, dropped);
+          if (value[4] !== (k == 0)) fail($sformatf("STATUS %h read at edge %0d of the drop", value, k));
+          count = dropped;
+          reg_write(ADDR_STATUS, 32'h10);
+        end
+
+        // clears one cycle before, in and one cycle after the drop's cycle
+        for (int k = -1; k <= 1; k++) begin
+          race_probe(high + k, 1'b1, ADDR_STATUS, value, dropped);
+          if (dropped !== count + 1)
+            fail($sformatf("RPTDROP %0d after a probe burst, expected %0d", dropped, count + 1));
+          count = dropped;
+          reg_read_raw(ADDR_STATUS, value);
+          $display("clear at edge %0d of the drop leaves STATUS %h", k, value);
+          if (value[4] !== (k <= 0)) fail($sformatf("STATUS %h after a clear at edge %0d of the drop", value, k));
+          reg_write(ADDR_STATUS, 32'h10);
+        end
+      end
+    join
+
+    ready_mode = 0;
+    drain();
+    check_registers();
+  endtask
+
+  // AFE CAPTURE PULSES
+  // Capture with only test_occ_afe set gives the afe domain two pulses of afe_clk. The sample port
+  // carries a first sample from 1 ns after each rising afe_clk edge to 1 ns after the falling one,
+  // so the pulses must take it idle. A window opened there would make the next window's first
+  // sample an error, so WINERR must read exactly as before.
+  task automatic test_afe_capture();
+    logic [31:0] errors_before, errors_after;
+    setup_pens(-1);
+    power_up(200.0);
+    ready_mode = 1;
+    load_coef(1'b0);
+    start_pens({PENS{1'b1}}, 1'b1);
+    traffic(1);
+    drain();
+    check_registers();
+    reg_read_raw(ADDR_WINERR, errors_before);
+    repeat (10) @(negedge ring_clk);
+
+    // shift entered with scan_clk held low
+    checks_on = 1'b0;
+    coil_auto = 1'b0;
+    afe_hold = 1'b1;
+    @(negedge scan_clk);
+    scan_hold = 1'b1;
+    @(negedge core_clk);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    test_occ_afe = 1'b1;
+    repeat (4) @(negedge afe_clk);
+
+    // capture
+    scan_en = 1'b0;
+    repeat (8) begin
+      @(posedge afe_clk);
+      pause(1.0);
+      {sample_valid, sample_first, sample_last} = 3'b110;
+      @(negedge afe_clk);
+      pause(1.0);
+      {sample_valid, sample_first, sample_last} = 3'b000;
+    end
+    scan_en = 1'b1;
+    repeat (4) @(negedge afe_clk);
+
+    // back to the functional mode, with no reset
+    @(negedge core_clk);
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    test_occ_afe = 1'b0;
+    scan_hold = 1'b0;
+    afe_hold = 1'b0;
+    coil_auto = 1'b1;
+    checks_on = 1'b1;
+    repeat (40) @(negedge core_clk);
+    check_registers();
+    traffic(1);
+    drain();
+    check_registers();
+    reg_read_raw(ADDR_WINERR, errors_after);
+    if (errors_after !== errors_before)
+      fail($sformatf("WINERR %0d after afe capture pulses, %0d before", errors_after, errors_before));
+  endtask
+
+  // FULL-SCALE PRODUCTS
+  // Samples at full scale with the sign of one pen's sine or cosine reference, frame by frame,
+  // so that each of its products is near 2^22.
+  function automatic int full_scale_window(input int pen, input bit sine, input bit negative);
+    int slot = new_window();
+    logic [23:0] f = fill_freq[burst_count % 2][pen];
+    logic signed [11:0] cos_value, sin_value;
+    bit high;
+    for (int n = 0; n < WINDOW / 32; n++) begin
+      sincos(frame_phase(f, n), cos_value, sin_value);
+      high = ((sine ? sin_value : cos_value) >= 0) != negative;
+      for (int c = 0; c < 32; c++) win_samples[slot][n * 32 + c] = high ? 12'sh7FF : 12'sh800;
+    end
+    return slot;
+  endfunction
+
+  // Pen 4 steps 1/32 turn a frame without tracking, so that its references reach full scale in
+  // every window whatever the seed. Bank 0 is filled before the FREQ writes, so the full-scale
+  // windows follow one burst.
+  task automatic test_full_scale();
+    setup_pens(-1);
+    pen_word[4] = 24'h080000;
+    power_up(200.0);
+    ready_mode = 1;
+    load_coef(1'b0);
+    start_pens({PENS{1'b1}}, 1'b0);
+    traffic(1);
+    while (cand_q.size() > 0) @(negedge core_clk);
+    for (int k = 0; k < 2; k++) begin
+      afe_request(full_scale_window(4, k[0], 1'b0), 0, 0);
+      while (cand_q.size() > 0) @(negedge core_clk);
+      for (int i = 128; i < 160; i += 4) reg_check_gapless(ADDR_STORE + 16'(i), 4);
+    end
+    drain();
+    check_registers();
+  endtask
+
+  // PEN 6 LAST
+  // Pen 7 is silent and disabled, so pen 6 is the last pen present in every channel.
+  task automatic test_pen_six_last();
+    setup_pens(PENS - 1);
+    power_up(200.0);
+    ready_mode = 1;
+    load_coef(1'b0);
+    start_pens({1'b0, {(PENS - 1){1'b1}}}, 1'b1);
+    traffic(2);
+    while (cand_q.size() > 0) @(negedge core_clk);
+    for (int i = 192; i < 224; i += 4) reg_check_gapless(ADDR_STORE + 16'(i), 4);
+    drain();
+    check_registers();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2245,6 +2587,10 @@
       "occ":             test_occ();
       "reset_sweep":     test_reset_sweep();
       "random_start":    test_random_start();
+      "lost_race":       test_lost_race();
+      "afe_capture":     test_afe_capture();
+      "full_scale":      test_full_scale();
+      "pen_six_last":    test_pen_six_last();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(negedge core_clk);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,6 +15,15 @@
 window is marked as optional: if its words come out they must be the
 model's, and the counters are checked against a range.
 
+The bench also follows ``STATUS.reports_lost`` (bit 4). A burst whose reports
+the bench counts in ``RPTDROP`` may set it from its last frequency word on, and
+must have set it 150 core cycles later (``LOST_SETTLE``). A core reset clears
+it, and so does an accepted STATUS write with bit 4 set. A clear that may have
+met a pending drop leaves the bit free until the next drop or clear. Every
+STATUS read is judged on bit 4 and on bits 31:5 reading 0, and
+``check_registers`` reads STATUS with ID and CTRL. ID must read 0x4D505318,
+with the metal revision 1 in bits 7:4.
+
 Clocks run at 7.8125 ns (core, or ``+period_ns``), 8.333 ns (afe), 40 ns
 (ring) and 40 ns (scan). Inputs are driven on falling edges and outputs are
 sampled on falling edges. The coil-drive bus carries random words in every
@@ -34,15 +43,21 @@
                        retune between bursts, STORE reads after each burst,
                        STATUS while mixing
 +test=reset_core       core reset in the middle of a burst while the next window
-                       arrives, a refused frame during a long core reset, then a
-                       frame and a window in the first cycle after release
-+test=reset_afe        afe reset while the core mixes the other side, a window on
-                       the first afe edge after release (lost), and a window that
-                       meets an owned side (``DROPPED``)
-+test=reset_ring       ring reset at each byte of a write frame (held requests
-                       complete) and of a read frame (the register and the next
-                       access are unharmed), frames for other nodes, frames cut
-                       short, registers afterwards
+                       arrives, a dropped burst, a refused frame during a long
+                       core reset, then ID, CTRL and STATUS reads and a window
+                       from the first cycle after release (``reports_lost``
+                       cleared)
++test=reset_afe        afe reset while the core mixes the other side, a dropped
+                       burst, then a window on the first afe edge after release
+                       (lost) with ID, CTRL and STATUS reads from the first ring
+                       cycle (``reports_lost`` kept), and a window that meets an
+                       owned side (``DROPPED``)
++test=reset_ring       a dropped burst, a STATUS read from the first ring cycle
+                       after a ring reset and ID, CTRL and STATUS reads behind
+                       it (``reports_lost`` kept), ring reset at each byte of a
+                       write frame (held requests complete) and of a read frame
+                       (the register and the next access are unharmed), frames
+                       for other nodes, frames cut short, registers afterwards
 +test=reset_all        all resets at 160 ns from the start state and in the
                        middle of a window, and a core reset at each cycle of a
                        ring write to an unused ``u_coef`` row and of a ring read
@@ -51,9 +66,11 @@
                        inside a window, both markers on one sample, a window with
                        no first marker, overdriven and stepped windows,
                        ``WINERR``
-+test=report_drop      ``report_ready`` held low until bursts are dropped, a
-                       burst that fits exactly into eight free entries,
-                       ``RPTDROP``
++test=report_drop      ``report_ready`` held low until bursts are dropped,
+                       ``reports_lost`` kept by a STATUS write of 0xFFFFFFEF and
+                       cleared by one of 0x10, a burst that fits exactly into
+                       eight free entries (flag stays clear), a dropped burst
+                       after it (flag set), ``RPTDROP``
 +test=ring_collide     FREQ writes during mixing and during the fill, u_coef and
                        u_store reads while the tracker and estimator use them,
                        back-to-back u_coef reads and same-value writes until the
@@ -77,6 +94,36 @@
 Sign-off's bench check runs every run above except ``random_start``, because
 it takes twelve runs at most. ``random_start`` runs in ``make sim-resets``.
 
+Release 1.2 adds four runs of the same bench. They are listed in the ECO's
+sign-off configuration as a further bench (``[[extra_bench]]``), which counts
+for coverage and mutants.
+
+====================== ==========================================================
+plusargs               what it checks
+====================== ==========================================================
++test=lost_race        a STATUS clear and a dropped burst in one core cycle, and
+                       one cycle to either side (see "Reports lost")
++test=afe_capture      afe capture pulses take the sample port on rising edges
+                       of ``afe_clk`` (see "Test modes")
++test=full_scale       pen 4 at 1/32 turn a frame, full-scale samples in phase
+                       with its cosine and then its sine, pen 4's ``STORE`` words
+                       read back
++test=pen_six_last     pen 7 silent and disabled, so that pen 6 is the last pen
+                       present in every channel, pen 6's ``STORE`` words read
+                       back
+====================== ==========================================================
+
+On the release 1.1 RTL every run of the patched bench fails. ``lost_race``
+fails first on a STATUS read (``STATUS 0000000a read at edge 0 of the drop``),
+and the other runs on the ID read (``read of 0000 gave 4d505308, expected
+4d505318``) or on a STATUS read after a dropped burst.
+
+A frame that starts in the first ring cycle after a reset is the first access
+that the reset allows. After a core or afe reset it must be accepted. After a
+ring reset the node may still be in its own reset when the frame's first byte
+arrives, so that frame may pass unanswered, and the frames behind it must be
+answered.
+
 Test modes
 ----------
 
@@ -94,6 +141,16 @@
 before it checks anything else. The output monitors and the coil check are
 off from the entry into shift until that reset.
 
+The ``afe_capture`` run enters shift the same way with ``test_occ_afe`` set,
+but ``scan_clk`` stays low and no domain is reset afterwards. In capture the
+sample port carries a first sample (``sample_valid`` and ``sample_first``)
+from 1 ns after each rising edge of ``afe_clk`` to 1 ns after the falling one,
+for eight afe cycles. The two capture pulses must take the port idle on their
+rising edges. A window opened there would turn the first sample of the next
+window into an error, so ``WINERR`` must read exactly as before the capture. The core and ring clocks are stopped in
+this capture, and the bench turns its monitors back on after it and checks
+every register and two more bursts.
+
 The offset window holds one constant from -3 to 3 on each channel and
 carries no pen, so the mixer sums stay small and the lowest reference bits
 show in the phases of the store words. It is the second burst after the
@@ -156,6 +213,38 @@
 The cycles inside the reading (edges 15 to 1,019) are not swept one by one;
 ``reset_core`` resets the core in the middle of a burst.
 
+Reports lost
+------------
+
+The ``lost_race`` run sets ``reports_lost`` and clears it in the same core
+cycle. Two bursts fill the report FIFO with ``report_ready`` low, so every later
+burst is dropped. Each probe burst comes from an aligned window (see "Reset
+sweeps"), and one access is placed so that the ring edge taking its byte 7
+falls half-way between core edges k and k + 1 after edge 0. To place it, the
+bench stretches one low phase of ``ring_clk`` while the ring is idle. The
+node's request then crosses to the core on fixed edges, so each k names one
+core cycle.
+
+- A binary search over k, from the first frequency word to 64 edges later,
+  finds the first k at which a read of ``RPTDROP`` counts the burst's drop.
+  Call it K.
+- STATUS reads at K - 1 and K must give ``reports_lost`` 0 and 1, so the flag
+  is set on the same edge as the counter.
+- STATUS writes of 0x10 at K - 1, K and K + 1 must leave it 1, 1 and 0.
+
+Every probe is followed by a read of ``RPTDROP``, which must show the burst's
+drop, and by a write of 0x10 that clears the flag for the next probe.
+
+The write at K lands in the drop's own cycle if a write acts exactly one core
+cycle before a read of the same timing takes its value, which is the order in
+which the core answers a write with its read-back. The interface document
+does not give that gap. A gap of two or more cycles would leave the flag set
+at K + 1 in a register where the set wins, so the run would fail there, but a
+register where the clear wins and whose writes act two cycles early would
+pass. On the current RTL K is 1,114 edges after edge 0, about 28 edges after
+the last frequency word. A register that let the clear win fails the run
+with ``STATUS 00000002 after a clear at edge 0 of the drop``.
+
 Random start
 ------------
 
@@ -207,8 +296,22 @@
 here by its change. The last mutant check on the gated RTL (sign-off
 ``--only mutants``) caught 26 of 30 mutants of all logic and 17 of 20 of the
 control logic, within the bars of 26 and 14. For this analysis we read the
-RTL around each change and the kit's behavioural SRAM model. No better test
-was written for them in this release, and they stay listed.
+RTL around each change and the kit's behavioural SRAM model.
+
+Release 1.2 adds a run for three of them. We tried each on a copy of the
+patched RTL with the mutant made by hand, in Verilator.
+
+==================================================== ============= ====================================
+mutant                                               run           result
+==================================================== ============= ====================================
+``u_tracker.wt_valid`` stuck at 1 in pen 6's bank    pen_six_last  passes, not caught
+``u_mixer.g_lane[4].u_lane.sum_q[24]`` stuck at 0    full_scale    caught, ``read of 1080 gave
+                                                                   fff05a00, expected fff00202``
+``u_occ_afe.u_mode_mux.clk1`` inverted               afe_capture   caught, ``counter 0005 reads 2,
+                                                                   expected 0 to 1``
+==================================================== ============= ====================================
+
+Each is listed below with its reasoning, the three above with their runs.
 
 - ``u_tracker.wt_valid`` never reset (control). The flag marks a store word
   in the tracker's weight stage. The designs differ only between the fall of
@@ -223,7 +326,15 @@
   store words of a channel come for every present pen in turn, so the stage
   holds a pen-6 word with its valid low only if pen 6 is the last present pen
   of a channel. The workload run and five more seeds of it (run by hand on
-  the mutant's build) did not reach that case.
+  the mutant's build) did not reach that case. The ``pen_six_last`` run makes
+  pen 6 the last present pen and still passes on the mutant, because the
+  estimator writes a word for every one of the 8 pens in each channel
+  whatever their presence, and pen 7's word always follows pen 6's in the
+  next cycle. The stage can hold a pen-6 word with its valid low only after a
+  core reset that lands between those two words. The bank then keeps
+  reloading while idle, but the next burst restarts the amplitude, moment and
+  peak at channel 0 and the X and Y sums at channels 0 and 16 before any of
+  them is read, so no port can show it at 8 pens.
 - ``u_regfile.coef_en`` stuck at 1 (control). The coefficient memory is then
   enabled in every cycle. Between the register file's own accesses its
   enable pins carry no write, and the edge register takes the memory's output
@@ -238,11 +349,20 @@
 - ``u_mixer.g_lane[4].u_lane.sum_q[24]`` stuck at 0, the top bit of a lane's
   carry-save sum. It is set only by products near full scale, and the
   workload's samples and references stay below that. The workload with five
-  more seeds did not set it either.
+  more seeds did not set it either. The ``full_scale`` run catches it. Pen 4
+  steps 1/32 turn a frame, and the samples are at full scale with the sign of
+  its cosine or sine. The bit is then set in 448 tree words of the two
+  windows, and pen 4's ``STORE`` words differ in the decay and slope fields.
+  The amplitude saturates at 4,095 either way and tracking is off, so only
+  the ``STORE`` reads show it. The run caught it for seeds 1 to 5.
 - ``u_occ_afe.u_mode_mux.clk1`` inverted at the mode mux's shift input. It
   inverts ``scan_clk`` at the afe root in test mode only, which no run of the
-  functional bench enters with ``scan_clk`` running. The mutant check runs
-  only the functional bench, so no run can see it.
+  functional bench enters with ``scan_clk`` running. The same input also
+  carries the afe capture pulses, which the mutant turns into rising edges at
+  the falling edges of ``afe_clk``. The ``afe_capture`` run catches it there,
+  for seeds 1 to 5.
+  We did not run ``scan_clk`` for it, because shift clocks every domain with
+  its gates open and leaves no state that the ports can judge.
 
 Running one run
 ---------------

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
@@ -179,6 +182,12 @@
   int              cnt_lo [8];
   int              cnt_hi [8];
 
+  // STATUS.reports_lost: reads taken after lost_sure_t see 1, reads before lost_maybe_t see 0
+  localparam int LOST_SETTLE = 150;
+  realtime lost_maybe_t = NEVER;
+  realtime lost_sure_t = NEVER;
+  realtime lost_reset_t = 0.0;
+
   // run level as the core sees it at burst start
   logic    run_prev = 1'b0;
   realtime run_change_lo = 0.0;
@@ -435,6 +444,9 @@
         side_held[s] = 1'b1;
       end
     core_in_reset = 1'b1;
+    lost_maybe_t = NEVER;
+    lost_sure_t = NEVER;
+    lost_reset_t = t;
     ctrl_run = 1'b0;
     run_prev = 1'b0;
     run_change_lo = t;
@@ -795,6 +807,8 @@
       fail("bench: report FIFO near full while report_ready is random");
     if (occupancy + enabled > FIFO_DEPTH) begin
       count_event(ADDR_RPTDROP, 1'b1);
+      if (lost_maybe_t == NEVER) lost_maybe_t = $realtime;
+      if (lost_sure_t == NEVER) lost_sure_t = $realtime + cycles(LOST_SETTLE);
     end else begin
       for (int p = 0; p < PENS; p++)
         if (ctrl_pens[p]) report_q.push_back(report[p]);
@@ -928,6 +942,8 @@
   int          rq_length [16];
   int          rq_expect [16];    // -1 raw, 0 refused, 1 accepted, 2 any outcome
   bit          rq_gapless [16];   // starts right after byte 20 of the frame before
+  realtime     rq_t7 [16];
+  realtime     rq_t16 [16];
   logic [31:0] rs_data [16];
   logic [7:0]  rs_status [16];
 
@@ -1030,10 +1046,12 @@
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
@@ -1127,7 +1145,7 @@
     case (addr_kind(addr))
       1: begin
         case (addr)
-          ADDR_ID: value = 32'h4D505300 | 32'(PENS);
+          ADDR_ID: value = ID_VALUE;
           ADDR_CTRL: value = {8'h00, 8'(ctrl_pens), 14'h0, ctrl_track, ctrl_run};
           ADDR_STATUS: known = 1'b0;
           ADDR_THRESH: value = {16'h0, thresh};
@@ -1220,6 +1238,7 @@
         apply_write(addr, data);
       end else begin
         expected_read(addr, value, known, lo, hi);
+        if (addr == ADDR_STATUS) judge_status(id, rdata);
         if (lo >= 0) begin
           if (int'(rdata) < lo || int'(rdata) > hi)
             fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, rdata, lo, hi));
@@ -1235,6 +1254,26 @@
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
@@ -1300,7 +1339,7 @@
   endtask
 
   task automatic check_registers();
-    reg_check_gapless(ADDR_ID, 2);
+    reg_check_gapless(ADDR_ID, 3);
     reg_check(ADDR_THRESH);
     reg_check_gapless(ADDR_BURSTS, 3);
     reg_check_gapless(ADDR_RETURNED, 2);
@@ -1310,7 +1349,13 @@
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
@@ -1508,6 +1553,7 @@
     traffic(1);
     drain();
     check_registers();
+    lose_reports();
     // quiet reset with a refused frame inside, then a frame and a window at once
     repeat (50) @(negedge core_clk);
     fork
@@ -1522,7 +1568,10 @@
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
@@ -1547,7 +1596,9 @@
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
@@ -1557,7 +1608,10 @@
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
@@ -1582,6 +1636,25 @@
     start_pens({PENS{1'b1}}, 1'b1);
     traffic(1);
     drain();
+    lose_reports();
+
+    // A STATUS read whose first byte is taken by the first ring edge after a ring reset. The node
+    // may still be in reset then and pass the frame unanswered; the frames behind it are answered.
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
@@ -1767,8 +1840,18 @@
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
@@ -1776,14 +1859,17 @@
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
@@ -2226,6 +2312,24 @@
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
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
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
@@ -77,6 +94,16 @@
 Sign-off's bench check runs every run above except ``random_start``, because
 it takes twelve runs at most. ``random_start`` runs in ``make sim-resets``.
 
+On the release 1.1 RTL every run of the patched bench fails, on the ID read
+(``read of 0000 gave 4d505308, expected 4d505318``) or on a STATUS read after a
+dropped burst.
+
+A frame that starts in the first ring cycle after a reset is the first access
+that the reset allows. After a core or afe reset it must be accepted. After a
+ring reset the node may still be in its own reset when the frame's first byte
+arrives, so that frame may pass unanswered, and the frames behind it must be
+answered.
+
 Test modes
 ----------
 

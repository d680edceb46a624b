--- a/rtl/mps_regfile.sv
+++ b/rtl/mps_regfile.sv
@@ -49,7 +49,8 @@
   input  logic                 scan_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D505300 | 32'(N_PENS);
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4D505300 | {24'd0, METAL_REVISION, 4'd0} | 32'(N_PENS);
 
   // SYNCHRONIZERS
   logic ring_req_seen;
@@ -128,6 +129,7 @@
   logic        drop_before;
   logic        winerr_before;
   logic [1:0]  settle;        // toggles read valid from the third cycle
+  logic        reports_lost;  // sticky, STATUS bit 4
   logic        drop_event;
   logic        winerr_event;
 
@@ -246,7 +248,7 @@
       read_value = ctrl_value;
     end
     if (is_status) begin
-      read_value = {28'd0, busy};
+      read_value = {27'd0, reports_lost, busy};
     end
     if (is_bursts) begin
       read_value = bursts_count;
@@ -344,6 +346,30 @@
     end
   end
 
+  // REPORTS LOST FLAG
+  // Set by the event that counts RPTDROP and cleared by a STATUS write with
+  // bit 4 set. The gate opens only for those and during the reset, so under
+  // it the next value is the set condition, and a set wins over a clear.
+  logic lost_clear;
+  logic lost_clk;
+
+  assign lost_clear = state == WRITE && ring_we && is_status && ring_wdata[4];
+
+  mps_clock_gate u_gate_lost (
+    .clk         (clk),
+    .enable      (report_dropped || lost_clear || !rst_n),
+    .test_enable (scan_en),
+    .gclk        (lost_clk)
+  );
+
+  always_ff @(posedge lost_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reports_lost <= 1'b0;
+    end else begin
+      reports_lost <= report_dropped;
+    end
+  end
+
   // CONFIGURATION WRITES AND ANSWER
   logic config_clk;
   logic ring_freq_clk;

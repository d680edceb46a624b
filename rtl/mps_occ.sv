// On-chip clock controller: functional clock, scan shift clock, or two capture pulses at speed.
module mps_occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_sel,
  output logic clk_out
);

  // PULSE CONTROL
  // Held in reset by test_mode low, so that the controller is idle in the
  // functional mode. These flops are not scanned.
  logic       shift_sync;
  logic [1:0] count;
  logic       pulse_en;

  mps_sync u_shift_sync (
    .clk   (clk_func),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (shift_sync)
  );

  always_ff @(posedge clk_func or negedge test_mode) begin
    if (!test_mode) begin
      count <= 2'd0;
    end else if (shift_sync) begin
      count <= 2'd0;
    end else if (count != 2'd3) begin
      count <= count + 2'd1;
    end
  end

  // Open for the two edges after the synchronized fall of scan_en
  assign pulse_en = occ_sel & ~shift_sync & ~count[1];

  // CLOCK PATH
  logic gated_clk;
  logic test_clk;

  mps_clock_gate u_gate (
    .clk         (clk_func),
    .enable      (pulse_en),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  mps_clock_mux u_shift_mux (
    .clk0 (gated_clk),
    .clk1 (scan_clk),
    .sel  (scan_en),
    .clk  (test_clk)
  );

  mps_clock_mux u_mode_mux (
    .clk0 (clk_func),
    .clk1 (test_clk),
    .sel  (test_mode),
    .clk  (clk_out)
  );

endmodule

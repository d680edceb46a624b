// Reset synchronizer: asynchronous assertion, release on the second clock edge, bypassed in test mode.
module mps_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The raw port resets the domain in test mode, so that shifting through
  // these flops never resets the chains they sit in
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule

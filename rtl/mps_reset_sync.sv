// Reset synchronizer: release on the second clock edge, assertion at once or, without ASYNC_ASSERT, also on the second edge; bypassed in test mode.
module mps_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta <= 1'b0;
        sync <= 1'b0;
      end else begin
        meta <= 1'b1;
        sync <= meta;
      end
    end
  end else begin : g_sync_assert
    // No reset on these flops, so that the level moves only on clock edges
    // in both directions
    always_ff @(posedge clk) begin
      meta <= rst_in_n;
      sync <= meta;
    end
  end

  // The raw port resets the domain in test mode, so that shifting through
  // these flops never resets the chains they sit in
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule

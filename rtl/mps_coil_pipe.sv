// Coil-drive bus pipeline: two stages on core_clk, deliberately without reset.
module mps_coil_pipe (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         mid_valid;
  logic [127:0] mid_data;

  // No reset, so that the bus keeps its two-cycle latency through a core reset
  always_ff @(posedge clk) begin
    mid_valid <= in_valid;
    mid_data <= in_data;
    out_valid <= mid_valid;
    out_data <= mid_data;
  end

endmodule

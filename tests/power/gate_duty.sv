// Counts the core or afe cycles in which each clock gate's enable is high.
module gate_duty_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind mps_clock_gate gate_duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);

kind = "block"
kit = "ihp-sg13g2"
# Not the planned size: a bound for the size check on the synthesized count,
# set at twice the planned 100,000 instances because synthesis settings alone
# move the count by half
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe_clk"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["core_clk", "afe_clk", "ring_clk", "scan_clk"]
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["freq_*"]
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["coil_in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["coil_out_*"]
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 1200

# Outline of the tall derivative: the frozen design's cells and twelve SRAMs
# (about 2.52 mm2) at 62% utilization in a 1 : 1.3 rectangle, with the pin margin
[[goal]]
figure = "die_area_um2"
max = 4190000

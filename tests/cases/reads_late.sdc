# Reads held to a capture 3 ns earlier
set_clock_uncertainty -setup 3.0 [get_clocks core_clk]

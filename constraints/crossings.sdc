set core_period [get_property [get_clocks core_clk] period]

# AFE AND CORE
# The buffer-side levels (full, own, done) and the event toggles pass through mps_sync, and the buffers
# themselves are written and read on separate macro ports. One core period keeps every bit of a level
# within one cycle of the others at the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks afe_clk] -to [get_clocks core_clk]
# The synchronizer absorbs any early arrival
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]

# Same reason for own and done going back to the capture unit
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks afe_clk]
# The synchronizer absorbs any early arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]

# RING AND CORE
# Ring accesses cross by a four-phase handshake, with address and data held stable while the request is
# up, and the core's in-reset level crosses through mps_sync. One core period, the faster clock, bounds
# the skew between the held bits and the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $ring_domain_clock] -to [get_clocks core_clk]
# The request synchronizer absorbs any early arrival
set_false_path -hold -from [get_clocks $ring_domain_clock] -to [get_clocks core_clk]

# Same reason for the acknowledge, read data and in-reset level going to the ring node
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks $ring_domain_clock]
# The acknowledge synchronizer absorbs any early arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $ring_domain_clock]

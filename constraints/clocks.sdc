# FUNCTIONAL CLOCKS
# core_clk and afe_clk run in every mode. In shift they reach only the OCC flops and clock gates.
# The core period is the speed grade's, which the flow and sign-off set for each macro in CORE_PERIOD_NS.
create_clock -name core_clk -period $::env(CORE_PERIOD_NS) [get_ports core_clk]
create_clock -name afe_clk -period 8.333 [get_ports afe_clk]

if {$constraint_mode eq "func"} {
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
}

# TEST CLOCK
if {$constraint_mode ne "func"} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Clocks stay ideal until the tree is built. The flow sets ::clock_tree_built and reads this file again before repair.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ELECTRICAL
set_max_fanout 8 [current_design]
set_max_transition 1.13 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

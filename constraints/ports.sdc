# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk afe_clk ring_clk scan_clk}]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {freq_* coil_out_* ring_in_* ring_out_*}]
set_load 0.050 [get_ports report_*]

# CLOCK REFERENCES
# Budgets count from the mean clock arrival at the registers of each domain. In the test modes the tester
# keeps the same budgets against the clock that the domain runs on.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival $core_domain_clock]
set afe_outside [at_mean_arrival $afe_domain_clock]
set ring_outside [at_mean_arrival $ring_domain_clock]

# ASYNCHRONOUS RESETS
# Each reset port is asynchronous to every clock. Its edge must reach the reset synchronizer, and in the
# test modes every flop of the domain through the bypass, within one period of the domain's clock.
foreach {reset_port domain_clock} [list core_rst_n $core_domain_clock afe_rst_n $afe_domain_clock ring_rst_n $ring_domain_clock] {
    set reset_bound [get_property [get_clocks $domain_clock] period]
    # Bounded like a crossing, so the release stays within one cycle of the domain
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset_port]
    # No hold check from an asynchronous port
    set_false_path -hold -from [get_ports $reset_port]
}

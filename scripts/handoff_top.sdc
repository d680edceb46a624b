# core_period comes from the block's model constraints, which the check reads first
set afe_period 8.333
set slow_period 40.0

# CLOCKS
# Each clock edge reaches the block's clock pin at time 0, because the model already holds the block's own
# insertion. They are propagated, since an ideal clock at a model's pin is moved early by the model's
# whole tree, from the earliest sink for hold to the latest for setup.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name afe_clk -period $afe_period [get_ports afe_clk]
if {$::top_mode eq "func"} {
    create_clock -name ring_clk -period $slow_period [get_ports ring_clk]
} else {
    create_clock -name scan_clk -period $slow_period [get_ports scan_clk]
}
set_propagated_clock [all_clocks]

# NEIGHBORS
# A neighbor's register is clocked at the block's reference arrival, early and late, because every budget
# counts from the mean clock arrival at the block's registers
set domain_clocks [dict get {
    func {core core_clk afe afe_clk ring ring_clk}
    shift {core scan_clk afe scan_clk ring scan_clk}
    capture {core core_clk afe afe_clk ring scan_clk}
} $::top_mode]
foreach clock [lsort -unique [dict values $domain_clocks]] {
    create_clock -name ${clock}_outside -period [get_property [get_clocks $clock] period]
    lassign [dict get $::block_arrivals $clock] early late
    set_clock_latency -min $early [get_clocks ${clock}_outside]
    set_clock_latency -max $late [get_clocks ${clock}_outside]
}
set core_outside [list -clock [dict get $domain_clocks core]_outside]
set afe_outside [list -clock [dict get $domain_clocks afe]_outside]
set ring_outside [list -clock [dict get $domain_clocks ring]_outside]

# MARGINS
# The model's clock-to-output arcs are written without the block's derates, and its setup and hold arcs
# already hold them. The cell derate reaches only delay arcs, so it mends the first and leaves the second.
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis [expr {$::top_mode ne "func"}] [get_ports test_mode]
set_case_analysis [expr {$::top_mode eq "shift"}] [get_ports scan_en]
set_case_analysis [expr {$::top_mode eq "capture"}] [get_ports test_occ_core]
set_case_analysis [expr {$::top_mode eq "capture"}] [get_ports test_occ_afe]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk afe_clk ring_clk scan_clk}]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {freq_* coil_out_* ring_in_* ring_out_*}]
set_load 0.050 [get_ports report_*]

# AFE SAMPLES
set sample_ports [get_ports {sample_valid sample_first sample_last sample_data*}]
set_input_delay {*}$afe_outside -max 3.7 $sample_ports
set_input_delay {*}$afe_outside -min 0.0 $sample_ports

# FREQUENCY WORDS
set freq_ports [get_ports {freq_valid freq_pen* freq_word*}]
set_output_delay {*}$core_outside -max 3.5 $freq_ports
set_output_delay {*}$core_outside -min 0.0 $freq_ports

# COIL-DRIVE BUS
set coil_in_ports [get_ports {coil_in_valid coil_in_data*}]
set_input_delay {*}$core_outside -max 3.9 $coil_in_ports
set_input_delay {*}$core_outside -min 0.0 $coil_in_ports

set coil_out_ports [get_ports {coil_out_valid coil_out_data*}]
set_output_delay {*}$core_outside -max 3.9 $coil_out_ports
set_output_delay {*}$core_outside -min 0.0 $coil_out_ports

# PEN REPORTS
set_input_delay {*}$core_outside -max 4.3 [get_ports report_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports report_ready]

set report_out_ports [get_ports {report_valid report_data*}]
set_output_delay {*}$core_outside -max 4.3 $report_out_ports
set_output_delay {*}$core_outside -min 0.0 $report_out_ports

# REGISTER RING
set ring_in_ports [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -max 16.0 $ring_in_ports
set_input_delay {*}$ring_outside -min 0.0 $ring_in_ports

set ring_out_ports [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -max 16.0 $ring_out_ports
set_output_delay {*}$ring_outside -min 0.0 $ring_out_ports

# SCAN PORTS
# 40% of the period of the chain's clock in the mode, each way
foreach {outside first last} [list $core_outside 0 15 $afe_outside 16 17 $ring_outside 18 18] {
    set budget [expr {0.4 * [get_property [get_clocks [lindex $outside 1]] period]}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        foreach {direction command} {in set_input_delay out set_output_delay} {
            set port [get_ports "scan_${direction}\\\[$chain\\\]"]
            $command {*}$outside -max $budget $port
            $command {*}$outside -min 0.0 $port
        }
    }
}

# RESETS
# Asynchronous at the top as in the block, with the block's bound of one period of the domain's clock
foreach {reset_port domain} {core_rst_n core afe_rst_n afe ring_rst_n ring} {
    set reset_bound [get_property [get_clocks [dict get $domain_clocks $domain]] period]
    # Bounded like a crossing, so the release stays within one cycle of the domain
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset_port]
    # No hold check from an asynchronous port
    set_false_path -hold -from [get_ports $reset_port]
}

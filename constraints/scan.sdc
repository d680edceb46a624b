# SCAN PORTS
# Chains 0 to 15 belong to the core, 16 and 17 to the AFE and 18 to the ring. Each chain's ports count
# against the clock of its domain in the mode, and the tester gets 40% of that period each way.
proc chain_ports {direction first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_${direction}\[$chain\]"
    }
    return [get_ports $names]
}

foreach {outside first last} [list $core_outside 0 15 $afe_outside 16 17 $ring_outside 18 18] {
    set budget [expr {0.4 * [get_property [get_clocks [lindex $outside 1]] period]}]
    set_input_delay {*}$outside -max $budget [chain_ports in $first $last]
    set_input_delay {*}$outside -min 0.0 [chain_ports in $first $last]
    set_output_delay {*}$outside -max $budget [chain_ports out $first $last]
    set_output_delay {*}$outside -min 0.0 [chain_ports out $first $last]
}

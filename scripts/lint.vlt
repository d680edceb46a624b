`verilator_config

// Chains are stitched in the layout, so the RTL reads no scan input
lint_off -rule UNUSEDSIGNAL -file "*/dinard_mps.sv" -match "*'scan_in'*"

// The core reset port is both an asynchronous reset and, for the memory-port
// logic, a level synchronized on clock edges
lint_off -rule SYNCASYNCNET -file "*/dinard_mps.sv" -match "*'core_rst_n'*"

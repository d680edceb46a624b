`verilator_config

// Chains are stitched in the layout, so the RTL reads no scan input
lint_off -rule UNUSEDSIGNAL -file "*/dinard_mps.sv" -match "*'scan_in'*"

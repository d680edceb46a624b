set constraint_mode shift
set core_domain_clock scan_clk
set afe_domain_clock scan_clk
set ring_domain_clock scan_clk

source constraints/clocks.sdc

# MODE
# The OCC mode muxes and the ring mux take the test path, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# The OCC shift muxes pass scan_clk to every flop, and the scan muxes select the chains
set_case_analysis 1 [get_ports scan_en]
# Selects are set per capture pattern and do not matter while shifting
set_case_analysis 0 [get_ports test_occ_core]
# Selects are set per capture pattern and do not matter while shifting
set_case_analysis 0 [get_ports test_occ_afe]

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/scan.sdc

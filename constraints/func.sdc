set constraint_mode func
set core_domain_clock core_clk
set afe_domain_clock afe_clk
set ring_domain_clock ring_clk

source constraints/clocks.sdc

# MODE
# The OCCs and the ring mux pass the functional clocks, and the OCC flops stay in reset
set_case_analysis 0 [get_ports test_mode]
# Scan muxes select the functional data
set_case_analysis 0 [get_ports scan_en]
# No capture pulses outside the test modes
set_case_analysis 0 [get_ports test_occ_core]
# No capture pulses outside the test modes
set_case_analysis 0 [get_ports test_occ_afe]

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/scan.sdc
source constraints/buffer_reads.sdc
source constraints/crossings.sdc

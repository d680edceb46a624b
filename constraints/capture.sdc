set constraint_mode capture
set core_domain_clock core_clk
set afe_domain_clock afe_clk
set ring_domain_clock scan_clk

source constraints/clocks.sdc

# MODE
# The OCC mode muxes and the ring mux take the test path, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# The OCC shift muxes pass the gated functional clocks, and the scan muxes select the functional data
set_case_analysis 0 [get_ports scan_en]
# The core OCC gate is timed open at the full core_clk rate
set_case_analysis 1 [get_ports test_occ_core]
# The AFE OCC gate is timed open at the full afe_clk rate
set_case_analysis 1 [get_ports test_occ_afe]

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/scan.sdc
source constraints/buffer_reads.sdc

# Both selects are set above only so that both gates are timed. The tester sets one select per pattern,
# so only one of core_clk and afe_clk pulses in a pattern, and the two are not timed against each other.
# Their paths keep the crossing bound, as the ring paths to scan_clk do.
source constraints/crossings.sdc

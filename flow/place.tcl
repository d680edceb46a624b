set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)
set kit $::env(KIT_REF)

# DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $layout_dir/pdn.odb
read_sdc $::env(FUNC_SDC)

# Wire estimates come from the kit's own layer values: data on Metal3, clocks on Metal5
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal Metal1-Metal5

set_dont_use {
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# GLOBAL PLACEMENT
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.6}]
global_placement -timing_driven -density $density

# SCAN CHAINS
# Chains are stitched here, by the location of each flop, before the cells are legalized
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose -report_file_name $layout_dir/place_check.rpt

# The cells' rails now join the grid, so every supply pin is checked as well as the shapes
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/place_$net.rpt
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $layout_dir/place_timing.rpt
set summary $layout_dir/place_summary.rpt
report_worst_slack -max > $summary
report_wns >> $summary
report_tns >> $summary
report_design_area >> $summary
report_checks -path_delay max -group_path_count 1 -format end >> $summary
set channel [open $summary]
puts [read $channel]
close $channel

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

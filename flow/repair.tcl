set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)

# DESIGN
source flow/timing.tcl
source flow/report.tcl
read_db $layout_dir/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal1-Metal5

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set entries [regexp -all {violation type} [read $channel]]
  close $channel
  return $entries
}

# REPAIR ON EXTRACTED PARASITICS
# Each round reads the extraction as sign-off scales it, repairs slews with the 12% margin of the
# earlier stages and setup to 0.35 ns, and routes the changed nets again. The first round always runs,
# a second only where the first left a slew over its limit, setup under 0.32 ns or hold under 0.03 ns.
# The extraction drops the router's patches, so each result is written ahead of it.
set rules [file dirname $::env(KIT_REF)]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $layout_dir/repair_drc.rpt]
extract_parasitics -ext_model_file $rules
read_extraction repair
for {set round 0} {$round < 2} {incr round} {
  set setup [sta::worst_slack -max -corner slow]
  set hold [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner shift_fast])}]
  set slews [sta::max_slew_violation_count]
  puts [format "repair: before round %d, setup slow %.3f, hold fast %.3f ns, %d slew violations" \
    $round $setup $hold $slews]
  if {$round > 0 && $setup >= 0.32 && $hold >= 0.03 && $slews == 0} {
    break
  }

  global_route -start_incremental
  repair_design -slew_margin 12
  repair_timing -setup -setup_margin 0.35
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args

  set violations [count_markers $layout_dir/repair_drc.rpt]
  set antennas [check_antennas -report_file $layout_dir/repair_antenna.rpt]
  write_db $layout_dir/repair.odb
  write_def $layout_dir/repair.def
  extract_parasitics -ext_model_file $rules
  read_extraction repair
}

# REPORTS
stage_report repair [list "router violations $violations" "antenna violations $antennas" \
  "slew violations [sta::max_slew_violation_count]"]

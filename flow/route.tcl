set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)

# DESIGN
source flow/timing.tcl
source flow/report.tcl
read_db $layout_dir/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints

# LAYERS
# Nothing crosses the table stacks but Metal5, which runs east-west, so all
# north-south traffic of the west and east halves squeezes past the stack
# ends, where the die margin beside the flush tables overflowed by a track.
# Detailed routing of this block takes minutes, so the vertical layers keep
# all their tracks for the global router, the horizontal ones most,
# and only Metal1 under the rails and pins is cut further.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTE
# The router finishes even where it overflows, so the stage stops on any
# entry in the congestion report. The fix then belongs in the placement.
# The report is written only where there is congestion, so an old one goes first.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set entries [regexp -all {violation type} [read $channel]]
  close $channel
  return $entries
}

proc check_congestion {report} {
  set entries [count_markers $report]
  if {$entries} {
    error "route: global route overflows at $entries places, see $report"
  }
}

set congestion $layout_dir/route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
check_congestion $congestion

estimate_parasitics -global_routing
stage_report global_route {"global route overflow 0"}

# REPAIR ON GLOBAL ROUTES
# Slews keep the 12% margin of placement. Setup is repaired to 0.2 ns here, less than after the trees,
# because global-route estimates read setup worse than the extraction after detailed routing does.
file delete $congestion
global_route -start_incremental
repair_design -slew_margin 12
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.2
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_congestion $congestion

estimate_parasitics -global_routing
stage_report global_route_repaired {"global route overflow 0"}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# DETAILED ROUTE
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $layout_dir/route_drc.rpt]
detailed_route {*}$route_args

# ROUTED RESULT
# The extraction drops the router's patches, so the database is written ahead of it
set violations [count_markers $layout_dir/route_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/route_antenna.rpt]
write_db $layout_dir/route.odb
write_def $layout_dir/route.def

extract_routed route
stage_report route [list "router violations $violations" "antenna violations $antennas"]

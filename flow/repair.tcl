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

# CLOCK PIN SLEW
# Sign-off holds the slew at every register clock pin to 150 ps at the typical corner, which is about
# 0.19 ns at slow. A leaf of a gated bank whose registers lie far apart reached 0.217 ns at slow on
# its routed wire, so every tree driver with a register clock pin over 0.175 ns by the extraction takes
# the next drive strength.
set clock_pin_aim 0.175
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc slow_clock_drivers {aim stronger} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $stronger [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $stronger [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $aim} {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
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
  set clock_drivers [slow_clock_drivers $clock_pin_aim $stronger]
  puts [format "repair: before round %d, setup slow %.3f, hold fast %.3f ns, %d slew violations, %d slow clock leaves" \
    $round $setup $hold $slews [llength $clock_drivers]]
  if {$round > 0 && $setup >= 0.32 && $hold >= 0.03 && $slews == 0 && [llength $clock_drivers] == 0} {
    break
  }

  global_route -start_incremental
  foreach inst $clock_drivers {
    puts "repair: [$inst getName] [[$inst getMaster] getName] to [dict get $stronger [[$inst getMaster] getName]]"
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
  }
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
  "slew violations [sta::max_slew_violation_count]" \
  "clock leaves over $clock_pin_aim ns [llength [slow_clock_drivers $clock_pin_aim $stronger]]"]

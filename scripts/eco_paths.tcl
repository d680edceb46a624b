set kit $::env(KIT_REF)

# DESIGN
source flow/timing.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PATHS_SPEF)_$corner.spef
  read_spef -corner shift_$corner $::env(PATHS_SPEF)_$corner.spef
}
set block [ord::get_db_block]

# PATHS THROUGH THE CHANGED NETS
# The worst setup path at the slow corner and the worst hold path at the fast one through each net,
# in the functional mode. A net that 1.1 lacks is marked new.
proc worst {net check corner} {
  set ends [find_timing_paths -through $net -path_delay $check -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return [list none -]
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]]
}

set listing [open $::env(PATHS_NETS)]
set names [split [string trim [read $listing]] \n]
close $listing
set report [open $::env(PATHS_REPORT) w]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts $report [format "%-30s %8s %8s  %s" $name new new -]
    continue
  }
  set net [get_nets [string map {\\ ""} $name]]
  lassign [worst $net max slow] setup setup_end
  lassign [worst $net min fast] hold hold_end
  puts $report [format "%-30s %8s %8s  %s" $name $setup $hold $setup_end]
}
close $report
puts "eco paths: [llength $names] nets in $::env(PATHS_REPORT)"

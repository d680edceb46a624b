set kit $::env(KIT_REF)
set layout $::env(SLEW_LAYOUT)
set spef_file $::env(SLEW_SPEF)
set mode [expr {[info exists ::env(SLEW_MODE)] && $::env(SLEW_MODE) ne "" ? $::env(SLEW_MODE) : "func"}]
set listed [expr {[info exists ::env(SLEW_LIST)] && $::env(SLEW_LIST) ne "" ? $::env(SLEW_LIST) : 10}]
if {$mode ni {func shift capture}} {
  error "SLEW_MODE must be func, shift or capture, not $mode"
}
foreach file [list $layout $spef_file] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# TABLE POINT
# Above the last point but one of the delay tables' input transitions, a delay is interpolated over the
# widest span of the table
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $cell_lib]
set text [read $channel]
close $channel
set points {}
foreach {match body} [regexp -all -inline {lu_table_template\s*\(\s*TIMING_DELAY\w*\s*\)\s*\{([^\}]*)\}} $text] {
  if {[regexp {variable_1\s*:\s*input_net_transition} $body] && [regexp {index_1\s*\(\s*"([^"]+)"} $body -> values]} {
    lappend points [lmap value [split $values ,] {string trim $value}]
  }
}
if {[llength $points] == 0 || [llength [lsort -unique $points]] != 1} {
  error "the delay templates of [file tail $cell_lib] give no single list of input transitions"
}
set points [lindex $points 0]
set threshold [lindex $points end-1]
set span [expr {[lindex $points end] - $threshold}]

# DESIGN
read_liberty $cell_lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def $layout
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# NETS
# A net counts as a clock net when any of its pins carries a clock. Tie nets are constant to the timer
# and show no transition.
set data_nets 0
set over {}
set worst_net ""
set worst_slew 0.0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set slew 0.0
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  if {$clock} {
    continue
  }
  incr data_nets
  if {$slew > $threshold} {
    lappend over [list [get_full_name $net] $slew]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [get_full_name $net]
  }
}
if {$data_nets == 0} {
  error "no data nets found in $layout"
}

# REPORT
puts [format "slews: %s mode, slow corner, %s" $mode [file tail $spef_file]]
puts [format "delay table input transitions (ns): %s" [join $points {, }]]
puts [format "data nets %d, above %.3f ns (interpolated over %.3f ns) %d" $data_nets $threshold $span [llength $over]]
puts [format "worst data net %s, %.3f ns" $worst_net $worst_slew]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$listed - 1}]] {
  lassign $entry name slew
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  set driver [expr {[llength $drivers] ? "[get_full_name [lindex $drivers 0]] ([get_property [get_cells -of_objects [lindex $drivers 0]] ref_name])" : "port"}]
  puts [format "  %-50s %6.3f  %s" $name $slew $driver]
}

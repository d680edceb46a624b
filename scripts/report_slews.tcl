set kit $::env(KIT_REF)
set layout $::env(SLEW_LAYOUT)
set spef_file $::env(SLEW_SPEF)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set aim $::env(SLEW_AIM_NS)
set extra_sdc [expr {[info exists ::env(SLEW_EXTRA_SDC)] ? $::env(SLEW_EXTRA_SDC) : ""}]
set listed [expr {[info exists ::env(SLEW_LIST)] && $::env(SLEW_LIST) ne "" ? $::env(SLEW_LIST) : 10}]
set report [open [expr {[info exists ::env(SLEW_REPORT)] ? $::env(SLEW_REPORT) : "/dev/null"}] w]
if {$mode ni {func shift capture}} {
  error "SLEW_MODE must be func, shift or capture, not $mode"
}
foreach file [list $layout $spef_file] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

proc say {line} {
  global report
  puts $line
  puts $report $line
}

# LIBRARIES
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    error "SLEW_CORNER must be slow or fast, not $corner"
  }
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib

# TABLE POINT
# Above the last point but one of the delay tables' input transitions, a delay is interpolated over the
# widest span of the table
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
set table_point [lindex $points end-1]
set span [expr {[lindex $points end] - $table_point}]

# DESIGN
read_liberty $cell_lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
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

# CONSTRAINTS
# The limits are recorded as the SDC sets them, because the timer keeps no list of them. A later
# setting replaces an earlier one on the same object, as in the timer.
set data_limit ""
set clock_limits {}
set other_limits 0
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global data_limit clock_limits other_limits
  set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  lassign $values value objects
  foreach object $objects {
    set type [expr {[sta::is_object $object] ? [sta::object_type $object] : ""}]
    if {$type eq "Clock" && "-clock_path" in $args} {
      dict set clock_limits [get_full_name $object] $value
    } elseif {$type eq "" && $object eq [current_design] && "-clock_path" ni $args && "-data_path" ni $args} {
      set data_limit $value
    } else {
      incr other_limits
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# NETS
# A net counts as a clock net when any of its pins carries a clock, and each of those pins is held to the
# lowest clock-path limit of its clocks. A pin of a clock net that carries no clock in the mode, such as
# an OCC mux input that the mode deselects, is held to the data limit, as the timer holds it.
set data_nets {}
set quiet_nets {}
set clock_pins 0
set clock_over {}
set clock_worst {}
set unlimited_clocks {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set clock_net 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock_net 1
      break
    }
  }

  set data_slew ""
  set data_pins 0
  foreach pin $pins {
    set clocks [expr {$clock_net ? [get_property $pin clocks] : {}}]
    set slew [get_property $pin slew_max]
    if {[llength $clocks] == 0} {
      incr data_pins
      if {$slew ne "" && ($data_slew eq "" || $slew > $data_slew)} {
        set data_slew $slew
      }
      continue
    }
    set limit ""
    foreach clock $clocks {
      set clock_name [get_full_name $clock]
      if {![dict exists $clock_limits $clock_name]} {
        dict set unlimited_clocks $clock_name 1
      } elseif {$limit eq "" || [dict get $clock_limits $clock_name] < $limit} {
        set limit [dict get $clock_limits $clock_name]
      }
    }
    if {$limit eq "" || $slew eq ""} {
      continue
    }
    incr clock_pins
    if {$clock_worst eq "" || $slew - $limit > [lindex $clock_worst 1] - [lindex $clock_worst 2]} {
      set clock_worst [list [get_full_name $pin] $slew $limit]
    }
    if {$slew > $limit} {
      lappend clock_over [list [get_full_name $pin] $slew]
    }
  }

  if {$data_pins == 0} {
    continue
  }
  if {$data_slew eq "" || $data_slew == 0.0} {
    lappend quiet_nets [get_full_name $net]
  } else {
    lappend data_nets [list [get_full_name $net] $data_slew]
  }
}

# REPORT
# A session that finds nothing to judge fails with its reason and no summary line
proc give_up {reason} {
  global mode corner report
  say [format "%-7s %-6s %s  FAIL" $mode $corner $reason]
  close $report
  exit 1
}

proc driver_of {name} {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return "a port"
  }
  set driver [lindex $drivers 0]
  return "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
}

set failures 0
say [format "slews: %s mode, %s corner, %s, %s" $mode $corner [file tail $spef_file] [file tail $cell_lib]]
say [format "delay table input transitions (ns): %s" [join $points {, }]]
if {$extra_sdc ne ""} {
  say "extra constraints: $extra_sdc"
}
if {$other_limits} {
  say "$other_limits transition limits on other objects or on data paths of a clock are not judged here"
}

# DATA NETS
if {[llength $data_nets] == 0} {
  give_up "no data nets with a slew in $layout"
}
if {[llength $quiet_nets]} {
  say [format "%d data nets show no slew, such as %s" [llength $quiet_nets] [lindex $quiet_nets 0]]
}
set data_nets [lsort -real -decreasing -index 1 $data_nets]
lassign [lindex $data_nets 0] data_worst_net data_worst
set above_aim 0
set above_point 0
set data_over {}
foreach entry $data_nets {
  set slew [lindex $entry 1]
  if {$slew <= $aim && $slew <= $table_point && ($data_limit eq "" || $slew <= $data_limit)} {
    break
  }
  incr above_aim [expr {$slew > $aim}]
  incr above_point [expr {$slew > $table_point}]
  if {$data_limit ne "" && $slew > $data_limit} {
    lappend data_over $entry
  }
}
say [format "data nets %d, above the repair aim %.3f ns %d, above the table point %.3f ns (interpolated over %.3f ns) %d" \
  [llength $data_nets] $aim $above_aim $table_point $span $above_point]
say [format "worst data net %s, %.3f ns, driven by %s" $data_worst_net $data_worst [driver_of $data_worst_net]]
if {$data_limit eq ""} {
  incr failures
  set data_margin ""
  say [format "%-7s %-6s data slew: worst %.3f ns, no limit set by the SDC  FAIL" $mode $corner $data_worst]
} else {
  set data_margin [expr {$data_limit - $data_worst}]
  set passed [expr {[llength $data_over] == 0}]
  incr failures [expr {!$passed}]
  say [format "%-7s %-6s data slew: worst %.3f ns, limit %.3f ns, margin %.3f ns, %d over  %s" $mode $corner \
    $data_worst $data_limit $data_margin [llength $data_over] [expr {$passed ? "PASS" : "FAIL"}]]
}
foreach entry [lrange $data_over 0 [expr {$listed - 1}]] {
  lassign $entry name slew
  say [format "  %-50s %6.3f  %s" $name $slew [driver_of $name]]
}

# CLOCK PATHS
if {[dict size $clock_limits] == 0 || [dict size $unlimited_clocks]} {
  incr failures
  set clock_margin ""
  set clocks [expr {[dict size $unlimited_clocks] ? [join [dict keys $unlimited_clocks] {, }] : "any clock"}]
  say [format "%-7s %-6s clock-path slew: no limit set by the SDC for %s  FAIL" $mode $corner $clocks]
} elseif {$clock_pins == 0} {
  give_up "no clock pins with a slew in $layout"
} else {
  lassign $clock_worst clock_worst_pin clock_worst_slew clock_limit
  set clock_margin [expr {$clock_limit - $clock_worst_slew}]
  set passed [expr {[llength $clock_over] == 0}]
  incr failures [expr {!$passed}]
  say [format "%-7s %-6s clock-path slew: %d pins, worst %.3f ns at %s, limit %.3f ns, margin %.3f ns, %d over  %s" \
    $mode $corner $clock_pins $clock_worst_slew $clock_worst_pin $clock_limit $clock_margin [llength $clock_over] \
    [expr {$passed ? "PASS" : "FAIL"}]]
  foreach entry [lrange [lsort -real -decreasing -index 1 $clock_over] 0 [expr {$listed - 1}]] {
    say [format "  %-50s %6.3f" {*}$entry]
  }
}

# SUMMARY
# make gathers this line of every session into one table
set figures [lmap value [list $data_worst $data_margin [lindex $clock_worst 1] $clock_margin] {
  expr {$value eq "" ? "none" : [format %.3f $value]}
}]
say "summary $mode $corner [join $figures] [llength $data_over] [llength $clock_over] [expr {$failures ? "FAIL" : "PASS"}]"
close $report
exit [expr {$failures > 0}]

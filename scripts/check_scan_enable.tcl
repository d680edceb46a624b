set kit $::env(KIT_REF)
set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set spef_file $::env(CHECK_SPEF)
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
set report [open [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "/dev/null"}] w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

# TESTER WAITS
# From the tester's scan_en edge to the next scan_clk rising edge at the scan_clk pin
set capture_wait $::env(SCAN_EN_CAPTURE_WAIT_NS)
set shift_wait $::env(SCAN_EN_SHIFT_WAIT_NS)
set low_time $::env(SCAN_EN_LOW_NS)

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
    error "unknown corner $corner"
  }
}
set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $cell_library
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_def $def_file

# PARASITICS
if {![file exists $spef_file]} {
  error "no parasitics in $spef_file"
}
read_spef $spef_file

# CONSTRAINTS
# Capture as written, with scan_en held at 0 until its own arrivals are measured below
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# SCAN-ENABLE PINS
# The scan cells and their scan-enable pins are those that the Liberty's test_cell marks
set scan_enable_pins {}
set cell ""
set pin ""
set library [open $cell_library]
while {[gets $library line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {signal_type\s*:\s*"?(test_scan_enable\w*)"?} $line -> type]} {
    if {$type ne "test_scan_enable"} {
      error "$cell/$pin is $type, which this check does not handle"
    }
    dict set scan_enable_pins $cell $pin
  }
}
close $library
if {[dict size $scan_enable_pins] == 0} {
  error "no scan cell in $cell_library"
}

# SCAN_EN TREE
# Followed from the port through buffers and inverters, which the Liberty functions name. Antenna
# diodes have no output and are passed over. Every other input on the tree is a sink.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set repeater_kinds {}
proc repeater_kind {master} {
  global repeater_kinds
  if {![dict exists $repeater_kinds $master]} {
    set kind none
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell ne ""} {
      set outputs [get_lib_pins -quiet -filter "direction == output" */$master/*]
      set inputs [get_lib_pins -quiet -filter "direction == input" */$master/*]
      if {[llength $outputs] == 0} {
        set kind diode
      } elseif {[llength $outputs] == 1 && [llength $inputs] == 1} {
        set input [get_property $inputs name]
        set function [string map {" " ""} [get_property $outputs function]]
        if {$function eq $input} {
          set kind [list buffer [get_property $outputs name]]
        } elseif {$function eq "!$input"} {
          set kind [list inverter [get_property $outputs name]]
        }
      }
    }
    dict set repeater_kinds $master $kind
  }
  return [dict get $repeater_kinds $master]
}

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "port scan_en is missing or unconnected"
}
set sinks {}
set buffers 0
set inverters 0
set depth 0
set widest 0
set queue [list [list [$port getNet] 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level inversions
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [[$inst getMaster] getName]]
    if {$kind eq "diode"} {
      continue
    }
    incr fanout
    if {$kind eq "none"} {
      dict set sinks [pin_name $iterm] [list $level $inversions]
      continue
    }
    lassign $kind type output
    set next_inversions $inversions
    if {$type eq "buffer"} {
      incr buffers
    } else {
      incr inverters
      incr next_inversions
    }
    set out_net [[$inst findITerm $output] getNet]
    if {$out_net ne "NULL"} {
      lappend queue [list $out_net [expr {$level + 1}] $next_inversions]
    }
  }
  set widest [expr {max($widest, $fanout)}]
  set depth [expr {max($depth, $level)}]
}

# SINK CLASSES
# A scan-enable pin belongs to its flop's domain, a mux select or flop input inside a controller to that
# controller's domain. Anything else on the tree is a fault of the netlist or of this check.
proc clock_pin {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $inst] has [llength $found] register clock pins"
  }
  return [lindex $found 0]
}

set domain_clocks {core_clk core afe_clk afe scan_clk ring}
set scan_pins {}
set mux_selects {}
set sync_inputs {}
set strangers {}
set gate_tests 0
dict for {name entry} $sinks {
  lassign $entry level inversions
  set pin [get_pins $name]
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set port_name [get_property [get_property $pin liberty_port] name]
  set occ_domain ""
  regexp {^u_occ_(core|afe)\.} [get_full_name $inst] -> occ_domain
  if {$inversions % 2} {
    lappend strangers "$name (inverted)"
  } elseif {[dict exists $scan_enable_pins $master] && [dict get $scan_enable_pins $master] eq $port_name} {
    dict set scan_pins $name [list [clock_pin $inst] $level]
  } elseif {$occ_domain eq "" && $master eq "sg13g2_slgcp_1" && $port_name eq "SCE"} {
    # A functional clock gate's test enable must settle before the edge at its own clock pin, as a
    # scan-enable pin does before its flop's edge
    dict set scan_pins $name [list [get_pins [get_full_name $inst]/CLK] $level]
    incr gate_tests
  } elseif {$occ_domain ne "" && [regexp {^sg13g2_mux2_} $master] && $port_name eq "S"} {
    dict set mux_selects $name [list $occ_domain $inst $level]
  } elseif {$occ_domain ne "" && $port_name eq "D"} {
    dict set sync_inputs $name [list $occ_domain [clock_pin $inst] $level]
  } else {
    lappend strangers $name
  }
}

# CAPTURE CLOCKS
# With scan_en at 0 each scan flop sees only its domain's capture clock. The earliest sampling edge of a
# synchronizer counts from its latest clock arrival, the capture pulse from the earliest one at each flop.
set domains {}
set capture_latency {}
dict for {name entry} $scan_pins {
  lassign $entry clock_pin level
  set clocks [lmap item [get_property $clock_pin clocks] {get_full_name $item}]
  if {[llength $clocks] != 1 || ![dict exists $domain_clocks $clocks]} {
    error "scan flop of $name has capture clocks '$clocks'"
  }
  dict set domains $name [dict get $domain_clocks $clocks]
  dict set capture_latency $name [get_property $clock_pin arrival_min_rise]
}

set sync_latency {}
set sync_latency_early {}
dict for {name entry} $sync_inputs {
  lassign $entry domain clock_pin
  set latency [get_property $clock_pin arrival_max_rise]
  if {![dict exists $sync_latency $domain] || $latency > [dict get $sync_latency $domain]} {
    dict set sync_latency $domain $latency
  }
  set latency [get_property $clock_pin arrival_min_rise]
  if {![dict exists $sync_latency_early $domain] || $latency < [dict get $sync_latency_early $domain]} {
    dict set sync_latency_early $domain $latency
  }
}

set gated_latency {}
set gated_fall {}
dict for {name entry} $mux_selects {
  lassign $entry domain inst
  dict set gated_latency $name [get_property [get_pins [get_full_name $inst]/A0] arrival_min_rise]
  dict set gated_fall $name [get_property [get_pins [get_full_name $inst]/A0] arrival_max_fall]
}

# SHIFT CLOCK
set_case_analysis 1 [get_ports scan_en]
set shift_latency {}
set last_shift_edge 0.0
dict for {name entry} $scan_pins {
  set clock_pin [lindex $entry 0]
  set clocks [lmap item [get_property $clock_pin clocks] {get_full_name $item}]
  if {$clocks ne "scan_clk"} {
    error "scan flop of $name has shift clocks '$clocks'"
  }
  dict set shift_latency $name [get_property $clock_pin arrival_min_rise]
  set last_shift_edge [expr {max($last_shift_edge, [get_property $clock_pin arrival_max_rise])}]
}
dict for {name entry} $mux_selects {
  set inst [lindex $entry 1]
  dict set shift_latency $name [get_property [get_pins [get_full_name $inst]/A1] arrival_min_rise]
}

# SCAN_EN ARRIVALS
# scan_en takes the scan ports' budget, 40% of the scan_clk period after the tester's edge. Only its
# check against scan_clk is kept, so that the required time at every scan-enable pin gives the pin's
# own setup and the setup uncertainty for the fall and the rise.
unset_case_analysis [get_ports scan_en]
set scan_period [get_property [get_clocks scan_clk] period]
set input_delay [expr {0.4 * $scan_period}]
set_input_delay $input_delay -clock scan_clk [get_ports scan_en]
set_false_path -from [get_clocks scan_clk] -to [get_clocks {core_clk afe_clk}]

proc arrival {name kind edge} {
  return [get_property [get_pins $name] ${kind}_$edge]
}

# MARGINS
# Times count from the tester's scan_en edge. A synchronizer may take the fall at the first clock edge
# that it reaches, so the first pulse can come as early as the synchronizer's stages times the period
# after that edge. The ring flops and every shift edge wait for the tester's own scan_clk edge.
set sync_stages {}
foreach domain {core afe} {
  set stages 0
  foreach inst [get_cells -quiet u_occ_${domain}.u_shift_sync.*] {
    incr stages [llength [lsearch -all [lmap pin [get_pins -of_objects $inst] {get_property $pin is_register_clock}] 1]]
  }
  if {$stages == 0} {
    error "no synchronizer flops found in u_occ_$domain"
  }
  dict set sync_stages $domain $stages
}

set earliest_edge {}
dict for {name entry} $sync_inputs {
  lassign $entry domain
  set edge [expr {[arrival $name arrival_min fall] - [dict get $sync_latency $domain]}]
  if {![dict exists $earliest_edge $domain] || $edge < [dict get $earliest_edge $domain]} {
    dict set earliest_edge $domain $edge
  }
}
foreach domain {core afe} {
  if {![dict exists $earliest_edge $domain]} {
    error "scan_en reaches no synchronizer of u_occ_$domain"
  }
  if {[lsearch -index 0 [dict values $mux_selects] $domain] < 0} {
    error "scan_en reaches no shift mux of u_occ_$domain"
  }
}

set periods [dict create \
  core [get_property [get_clocks core_clk] period] \
  afe [get_property [get_clocks afe_clk] period]]
proc pulse_time {domain} {
  global earliest_edge sync_stages periods
  return [expr {[dict get $earliest_edge $domain] + [dict get $sync_stages $domain] * [dict get $periods $domain]}]
}

# One row per event and domain: pin count, earliest and latest arrival, slowest transition, the wait
# and margin at the pin of least margin
set rows {}
proc record {event domain name required} {
  global rows
  set latest [arrival $name arrival_max $event]
  set earliest [arrival $name arrival_min $event]
  set slew [arrival $name slew_max $event]
  set margin [expr {$required - $latest}]
  set key [list $event $domain]
  if {![dict exists $rows $key]} {
    dict set rows $key [list 0 $earliest $latest $slew $required $margin $name]
  }
  lassign [dict get $rows $key] count low high slowest wait worst worst_pin
  if {$margin < $worst} {
    set wait $required
    set worst $margin
    set worst_pin $name
  }
  dict set rows $key [list [incr count] [expr {min($low, $earliest)}] [expr {max($high, $latest)}] \
    [expr {max($slowest, $slew)}] $wait $worst $worst_pin]
}

dict for {name entry} $scan_pins {
  set domain [dict get $domains $name]
  set shift_edge [dict get $shift_latency $name]
  set fall_allowance [expr {$scan_period + $shift_edge - [arrival $name required_max fall]}]
  set rise_allowance [expr {$scan_period + $shift_edge - [arrival $name required_max rise]}]
  # A pin without a setup check would give an endless required time and pass unseen
  foreach allowance [list $fall_allowance $rise_allowance] {
    if {!($allowance > 0.0 && $allowance < $scan_period)} {
      error "no setup check of scan_en at $name"
    }
  }
  if {$domain eq "ring"} {
    set fall_required [expr {$capture_wait + [dict get $capture_latency $name] - $fall_allowance}]
  } else {
    set fall_required [expr {[pulse_time $domain] + [dict get $capture_latency $name] - $fall_allowance}]
  }
  record fall $domain $name $fall_required
  record rise $domain $name [expr {$shift_wait + $shift_edge - $rise_allowance}]
}

# The shift mux of a controller must settle before the first capture pulse or shift edge reaches its inputs
dict for {name entry} $mux_selects {
  set domain [lindex $entry 0]
  record fall $domain $name [expr {[pulse_time $domain] + [dict get $gated_latency $name]}]
  record rise $domain $name [expr {$shift_wait + [dict get $shift_latency $name]}]
}

# LOW TIME
# At the latest the fall just misses a synchronizer edge, and the second pulse comes one period after
# the first. Its falling edge at the shift mux is timed as a clock arrival, half a period included.
# The rise must reach the shift mux after that edge.
set low_rows {}
dict for {name entry} $mux_selects {
  set domain [lindex $entry 0]
  set period [dict get $periods $domain]
  set latest_sync 0.0
  dict for {sync_name sync_entry} $sync_inputs {
    if {[lindex $sync_entry 0] eq $domain} {
      set latest_sync [expr {max($latest_sync, [arrival $sync_name arrival_max fall])}]
    }
  }
  set pulses_end [expr {$latest_sync - [dict get $sync_latency_early $domain] \
    + ([dict get $sync_stages $domain] + 2) * $period + [dict get $gated_fall $name]}]
  set rise_arrival [expr {$low_time + [arrival $name arrival_min rise]}]
  set margin [expr {$rise_arrival - $pulses_end}]
  if {![dict exists $low_rows $domain] || $margin < [lindex [dict get $low_rows $domain] 2]} {
    dict set low_rows $domain [list $pulses_end $rise_arrival $margin]
  }
}

# REPORT
set failures 0
say [format "scan_en: %s corner, %s, input delay %.3f ns (40%% of scan_clk)" $corner [file tail $spef_file] \
  $input_delay]
say [format "tree: %d buffers and %d inverters, depth %d, widest fanout %d, %d sinks (%d scan-enable pins, %d clock-gate test enables, %d mux selects, %d synchronizer inputs)" \
  $buffers $inverters $depth $widest [dict size $sinks] [expr {[dict size $scan_pins] - $gate_tests}] $gate_tests \
  [dict size $mux_selects] [dict size $sync_inputs]]
if {$buffers + $inverters == 0} {
  incr failures
  say "tree: the port drives every sink directly  FAIL"
}
foreach domain {core afe} {
  say [format "%s controller: %d synchronizer stages at %.4f ns, fall reaches the synchronizer at %.3f ns, first pulse edge at the root from %.3f ns" \
    $domain [dict get $sync_stages $domain] [dict get $periods $domain] \
    [expr {[dict get $earliest_edge $domain] + [dict get $sync_latency $domain]}] [pulse_time $domain]]
}
say [format "tester: %.3f ns from the fall to the ring capture edge, %.3f ns from the rise to the first shift edge, %.3f ns low" \
  $capture_wait $shift_wait $low_time]
say [format "%-6s %-6s %-5s %6s %9s %9s %7s %9s %9s  %-50s %s" \
  corner event domain pins earliest latest slew wait margin "pin of least margin" result]
foreach event {fall rise} {
  foreach domain {core afe ring} {
    set key [list $event $domain]
    if {![dict exists $rows $key]} {
      incr failures
      say [format "%-6s %-6s %-5s %6d  no pins found  FAIL" $corner $event $domain 0]
      continue
    }
    lassign [dict get $rows $key] count earliest latest slew wait margin pin
    set passed [expr {$margin >= 0.0}]
    if {!$passed} {
      incr failures
    }
    say [format "%-6s %-6s %-5s %6d %9.3f %9.3f %7.3f %9.3f %9.3f  %-50s %s" $corner $event $domain $count \
      $earliest $latest $slew $wait $margin [string map {\\ ""} $pin] [expr {$passed ? "PASS" : "FAIL"}]]
  }
}
# The tester changes scan_en only while scan_clk is low, after the last shift edge has reached every flop
set earliest_pin ""
dict for {name entry} $scan_pins {
  foreach edge {fall rise} {
    set earliest [expr {[arrival $name arrival_min $edge] - $input_delay}]
    if {$earliest_pin eq "" || $earliest < $earliest_from_pin} {
      set earliest_from_pin $earliest
      set earliest_pin $name
    }
  }
}
say [format "%-6s earliest scan-enable arrival %.3f ns after the block pin, last shift edge at a scan flop %.3f ns after the scan_clk pin" \
  $corner $earliest_from_pin $last_shift_edge]
foreach domain {core afe} {
  lassign [dict get $low_rows $domain] pulses_end rise_arrival margin
  set passed [expr {$margin >= 0.0}]
  if {!$passed} {
    incr failures
  }
  say [format "%-6s low time %s: second pulse over at the shift mux by %.3f ns, rise there from %.3f ns, margin %.3f  %s" \
    $corner $domain $pulses_end $rise_arrival $margin [expr {$passed ? "PASS" : "FAIL"}]]
}
if {[llength $strangers]} {
  incr failures
  say [format "%-6s %d tree sinks are neither scan-enable pins nor controller inputs, such as %s  FAIL" $corner \
    [llength $strangers] [lindex $strangers 0]]
}

close $report
exit [expr {$failures > 0}]

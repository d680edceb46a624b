set kit $::env(KIT_REF)
set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
set report [open [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "/dev/null"}] w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

# TARGETS
proc target {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set targets [dict create \
  core [list [target CORE_INSERTION_NS 3.0] [target CORE_SKEW_NS 0.6]] \
  afe [list [target AFE_INSERTION_NS 2.7] [target AFE_SKEW_NS 0.5]]]

# Domain roots, and the clock that each domain runs on in each mode
set roots {core u_occ_core*u_mode_mux*u_mux afe u_occ_afe*u_mode_mux*u_mux ring u_ring_clk_mux*u_mux}
set mode_clocks {
  func {core core_clk afe afe_clk ring ring_clk}
  shift {core scan_clk afe scan_clk ring scan_clk}
  capture {core core_clk afe afe_clk ring scan_clk}
}
if {![dict exists $mode_clocks $mode]} {
  error "unknown mode $mode"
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
    error "unknown corner $corner"
  }
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_def $def_file

# PARASITICS
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# Clock-path slew limits are recorded as the SDC sets them, because the timer keeps no list of them
set slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    set clocks [lmap clock [lindex $values 1] {get_full_name $clock}]
    lappend slew_limits [list [lindex $values 0] $clocks]
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# CLOCK TREE
# The tree is followed from every clock port through repeaters, muxes and gates. Pins behind a
# domain root take that domain. Inverters are counted, so that an inverted sink is measured
# from the falling edge.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set tree_pins {}
set sinks {}
set visited {}
set queue {}
foreach port {core_clk afe_clk ring_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  lappend queue [list [$bterm getNet] none 0 0]
}

while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net domain inversions gated
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    set next_inversions $inversions
    set next_gated $gated
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output X
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set output Y
      incr next_inversions
    } elseif {[regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}} {
      set output X
    } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
      set output GCLK
      if {![string match u_occ_* [plain_name $inst]]} {
        set next_gated 1
      }
    }
    dict set tree_pins [pin_name $iterm] 1
    if {$output eq ""} {
      dict set sinks [pin_name $iterm] [list $domain $inversions $gated $net]
      continue
    }
    set out_term [$inst findITerm $output]
    dict set tree_pins [pin_name $out_term] 1
    set next_domain $domain
    foreach {name pattern} $roots {
      if {[string match $pattern [plain_name $inst]]} {
        set next_domain $name
        # Repair may put an inverter pair on a clock net ahead of a root, which leaves the clock upright
        if {$inversions % 2} {
          error "clock of $name is inverted ahead of its root"
        }
      }
    }
    if {[$out_term getNet] ne "NULL"} {
      lappend queue [list [$out_term getNet] $next_domain $next_inversions $next_gated]
    }
  }
}

# INSERTION AND SKEW
# Every register and SRAM clock pin of a domain counts, the controller's own flops aside. Insertion is
# the latest arrival from the clock port, and skew the spread of the same arrivals over the domain.
set failures 0
say [format "clocks: %s mode, %s corner, parasitics %s" $mode $corner $parasitics]
say [format "%-7s %-6s %-5s %-8s %6s %10s %10s %8s %8s %8s  %s" \
  mode corner domain clock sinks earliest latest target skew target result]

foreach domain {core afe ring} {
  set clock_name [dict get $mode_clocks $mode $domain]
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "mode $mode has no clock $clock_name"
  }
  set period [get_property $clock period]
  set earliest ""
  set latest ""
  set count 0
  set gated_count 0
  set strangers {}
  dict for {name entry} $sinks {
    lassign $entry sink_domain inversions gated
    if {$sink_domain ne $domain} {
      continue
    }
    set pin [get_pins $name]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {$clocks ne [list $clock_name]} {
      lappend strangers "$name ($clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$inversions % 2} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    incr count
    incr gated_count $gated
  }
  if {$count == 0} {
    error "no register clock pins found in the $domain domain"
  }
  set skew [expr {$latest - $earliest}]
  # The targets bind core_clk and afe_clk; scan_clk, which clocks every
  # domain in shift, has none of its own
  if {[dict exists $targets $domain] && $clock_name ne "scan_clk"} {
    lassign [dict get $targets $domain] insertion_target skew_target
    set passed [expr {$latest <= $insertion_target && $skew <= $skew_target && [llength $strangers] == 0}]
    set insertion_text [format %.3f $insertion_target]
    set skew_text [format %.3f $skew_target]
  } else {
    set passed [expr {[llength $strangers] == 0}]
    set insertion_text none
    set skew_text none
  }
  if {!$passed} {
    incr failures
  }
  say [format "%-7s %-6s %-5s %-8s %6d %10.3f %10.3f %8s %8.3f %8s  %s" $mode $corner $domain $clock_name \
    $count $earliest $latest $insertion_text $skew $skew_text [expr {$passed ? "PASS" : "FAIL"}]]
  say [format "%-7s %-6s %-5s %d of the %d sinks are behind functional clock gates" $mode $corner $domain \
    $gated_count $count]
  say [format "%-7s %-6s %-5s earliest %s, latest %s" $mode $corner $domain $earliest_pin $latest_pin]
  if {[llength $strangers]} {
    say "  [llength $strangers] sinks carry another clock, such as [lindex $strangers 0]"
  }
}

# A register outside the controllers whose clock passes no domain root hangs on a copy of a root or on
# a clock that the table above does not cover
set unrooted {}
dict for {name entry} $sinks {
  if {[lindex $entry 0] eq "none" && ![string match u_occ_* [string map {\\ ""} $name]] \
      && [get_property [get_pins $name] is_register_clock]} {
    lappend unrooted $name
  }
}
if {[llength $unrooted]} {
  incr failures
  say [format "%-7s %-6s %d register clock pins behind no domain root, such as %s  FAIL" $mode $corner \
    [llength $unrooted] [lindex $unrooted 0]]
}

# LEAF WIRES
# A leaf net drives register or SRAM clock pins. Its length is that of the routed wire in the DEF, and a
# leaf net without one fails the domain, because a placed DEF would otherwise report 0 um. A domain whose
# longest leaf is over the aim fails unless tb/pending lists the miss under leaf_wire_DOMAIN (with
# _tall for the derivative).
set leaf_aim [target LEAF_WIRE_AIM_UM 400]
set pending {}
if {[file exists tb/pending]} {
  set channel [open tb/pending]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      dict set pending [lindex $line 0] 1
    }
  }
  close $channel
}
set layout_suffix [expr {$layout eq "base" ? "" : "_$layout"}]
set dbu [$block getDbUnitsPerMicron]
set leaf_nets {}
set leaf_sinks {}
dict for {name entry} $sinks {
  lassign $entry domain inversions gated net
  if {$domain eq "none" || ![get_property [get_pins $name] is_register_clock]} {
    continue
  }
  dict set leaf_nets $domain [$net getName] $net
  dict incr leaf_sinks [$net getName]
}

say [format "%-7s %-6s leaf wires: longest routed leaf net of each domain, aim %.1f um" $mode $corner $leaf_aim]
say [format "%-7s %-6s %-5s %9s %8s %8s %10s %6s  %-40s %s" \
  mode corner domain "leaf nets" unrouted "over aim" "longest um" sinks net result]
set misses {}
foreach domain {core afe ring} {
  set nets [expr {[dict exists $leaf_nets $domain] ? [dict get $leaf_nets $domain] : {}}]
  set unrouted {}
  set over 0
  set longest 0.0
  set longest_net none
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    if {$length > $leaf_aim} {
      incr over
    }
    if {$longest_net eq "none" || $length > $longest} {
      set longest $length
      set longest_net $name
    }
  }
  if {[dict size $nets] == 0 || [llength $unrouted]} {
    incr failures
    say [format "%-7s %-6s %-5s %9d %8d %8s %10s %6s  %-40s %s" $mode $corner $domain [dict size $nets] \
      [llength $unrouted] - none - [expr {[llength $unrouted] ? "[lindex $unrouted 0] unrouted" : "none"}] FAIL]
    continue
  }
  say [format "%-7s %-6s %-5s %9d %8d %8d %10.1f %6d  %-40s %s" $mode $corner $domain [dict size $nets] 0 $over \
    $longest [dict get $leaf_sinks $longest_net] $longest_net [expr {$longest > $leaf_aim ? "OVER AIM" : "within aim"}]]
  if {$longest > $leaf_aim} {
    lappend misses [list $domain $longest $over]
  }
}
foreach miss $misses {
  lassign $miss domain longest over
  set key leaf_wire_$domain$layout_suffix
  if {[dict exists $pending $key]} {
    set verdict "listed in tb/pending as $key"
  } else {
    set verdict "not listed in tb/pending as $key  FAIL"
    incr failures
  }
  say [format "%-7s %-6s %-5s leaf wire miss: %.1f um against the aim of %.1f um (%d over), %s" \
    $mode $corner $domain $longest $leaf_aim $over $verdict]
}

# CLOCK-PATH SLEW
if {[llength $slew_limits] == 0} {
  say [format "%-7s %-6s clock-path slew: no limit set by the SDC" $mode $corner]
} else {
  set worst {}
  set over {}
  set checked 0
  foreach name [dict keys $tree_pins] {
    set pin [get_pins $name]
    set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    set limit ""
    foreach entry $slew_limits {
      lassign $entry value limited
      foreach clock $clocks {
        if {$clock in $limited && ($limit eq "" || $value < $limit)} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew - $limit > [lindex $worst 1] - [lindex $worst 2]} {
      set worst [list $name $slew $limit]
    }
    if {$slew > $limit} {
      lappend over $name
    }
  }
  if {$checked == 0} {
    error "the clock-path slew limits match no pin of the tree"
  }
  lassign $worst worst_pin worst_slew worst_limit
  set passed [expr {[llength $over] == 0}]
  if {!$passed} {
    incr failures
  }
  say [format "%-7s %-6s clock-path slew: %d pins, worst %.3f ns at %s (limit %.3f), %d over  %s" $mode $corner \
    $checked $worst_slew $worst_pin $worst_limit [llength $over] [expr {$passed ? "PASS" : "FAIL"}]]
  foreach name [lrange $over 0 9] {
    say [format "  %-60s %.3f" $name [get_property [get_pins $name] slew_max]]
  }
}

close $report
exit [expr {$failures > 0}]

set listing [expr {[info exists ::env(TREE_LISTING)] ? $::env(TREE_LISTING) : ""}]
read_db $::env(TREE_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
}

proc histogram {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  return [lmap key [lsort [dict keys $counts]] {string cat $key : [dict get $counts $key]}]
}

# The functional clock gates count as cells of the tree, the OCCs' own gates do not
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [expr {![string match u_occ_* [$inst getName]]}]
  }
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {$listing ne ""} {
  set channel [open $listing w]
  puts $channel "# domain level name cell x y sinks children sink_span_um parent"
}

# TREE WALK
# Buffers and inverters below a domain root make the tree, and every other load is a sink
set roots {core u_occ_core.u_mode_mux.u_mux afe u_occ_afe.u_mode_mux.u_mux ring u_ring_clk_mux.u_mux}
foreach {domain root_name} $roots {
  set root [$block findInst $root_name]
  if {$root eq "NULL" || [output_net $root] eq "NULL"} {
    error "no clock net at the $domain root $root_name"
  }

  set repeaters {}
  set queue [list [list [output_net $root] 0 root]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level parent
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [output_net $inst]
      dict set repeaters [$inst getName] [list $inst [expr {$level + 1}] $parent $output]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$level + 1}] [$inst getName]]
      }
    }
  }
  if {[dict size $repeaters] == 0} {
    error "the $domain root $root_name drives no clock buffer"
  }

  # LEAVES AND DRIVERS
  set levels {}
  set leaf_sinks {}
  set leaf_cells {}
  set inner_fanouts {}
  set leaves_per_driver {}
  set sink_count 0
  dict for {name entry} $repeaters {
    lassign $entry inst level parent net
    set sinks {}
    set children 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_repeater [$iterm getInst]]} {
          incr children
        } else {
          lappend sinks [$iterm getInst]
        }
      }
    }
    lappend levels $level
    set span 0.0
    if {[llength $sinks]} {
      lappend leaf_sinks [llength $sinks]
      lappend leaf_cells [[$inst getMaster] getName]
      incr sink_count [llength $sinks]
      dict incr leaves_per_driver $parent
      set xs [lmap sink $sinks {lindex [location $sink] 0}]
      set ys [lmap sink $sinks {lindex [location $sink] 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    } else {
      lappend inner_fanouts $children
    }
    if {$listing ne ""} {
      lassign [location $inst] x y
      puts $channel [format "%s %d %s %s %.1f %.1f %d %d %.1f %s" $domain $level $name [[$inst getMaster] getName] \
        $x $y [llength $sinks] $children $span $parent]
    }
  }

  # SUMMARY
  set leaf_count [llength $leaf_sinks]
  puts [format "tree %s: %d repeaters, %d leaves, %d drivers above them, %d sinks, %.2f sinks a leaf" $domain \
    [dict size $repeaters] $leaf_count [llength $inner_fanouts] $sink_count [expr {double($sink_count) / $leaf_count}]]
  puts "  repeaters by level: [lsort -dictionary [histogram $levels]]"
  puts "  sinks a leaf: [lsort -dictionary [histogram $leaf_sinks]]"
  puts "  leaf cells: [histogram $leaf_cells]"
  puts "  leaves a driver: [lsort -dictionary [histogram [dict values $leaves_per_driver]]]"
  puts "  fanout of the drivers above the leaves: [lsort -dictionary [histogram $inner_fanouts]]"
}

if {$listing ne ""} {
  close $channel
}

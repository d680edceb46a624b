# CONTROL TREES
# The loads of each net are halved across the longer side of their box until no group exceeds the
# Liberty fanout limit. Each group gets a buffer at its centroid, and the buffer inputs are grouped
# again, level by level, up to the driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_fanout 8

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# Sinks of a net behind any buffers and inverters, each with its count of inversions, and the
# repeaters passed on the way. A repeater that drives a port counts as a sink.
proc tree_sinks {net} {
  set sinks {}
  set repeaters {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_pin $inst]
      if {[is_repeater $inst] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
        lappend repeaters $inst
        lappend queue [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
      } else {
        lappend sinks [list $iterm $inversions]
      }
    }
  }
  return [list $sinks $repeaters]
}

# Driver of a net in front of any buffers
proc source_pin {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ROOTS
# scan_en and test_mode start behind their port buffers. A reset root is the test-mode bypass mux
# behind a reset synchronizer, found as a mux on test_mode whose A0 comes from a flop.
proc port_tree_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]
    if {[llength $loads] != 1 || ![string match port_${name}* [[[lindex $loads 0] getInst] getName]]} {
      return $net
    }
    set net [[output_pin [[lindex $loads 0] getInst]] getNet]
  }
}

set test_mode_net [port_tree_net test_mode]
set roots [list scan_en [port_tree_net scan_en] test_mode $test_mode_net]
foreach entry [lindex [tree_sinks $test_mode_net] 0] {
  set iterm [lindex $entry 0]
  set mux [$iterm getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || [[$iterm getMTerm] getName] ne "S"} {
    continue
  }
  set source [source_pin [[$mux findITerm A0] getNet]]
  if {$source eq "NULL" || [[[$source getInst] getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  regsub {\.[^.]*$} [[$source getInst] getName] "" unit
  dict set roots $unit [[output_pin $mux] getNet]
}


# SIZING
# Each buffer takes the smallest drive whose resistance times its load stays under 0.1 ns. The load
# is the input pins plus the half perimeter of the group at the signal layer's capacitance.
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
set tree_cells {}
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend tree_cells $cell [get_property [lindex [get_lib_pins */$cell/X] 0] drive_resistance]
}

set pin_capacitances {}
set root_feed $::env(TREE_ROOT_FEED)
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_capacitances $key]} {
    dict set pin_capacitances $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $pin_capacitances $key]
}

proc tree_load {entries x y} {
  global wire_capacitance
  set xs [concat $x [lmap entry $entries {lindex $entry 1}]]
  set ys [concat $y [lmap entry $entries {lindex $entry 2}]]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {$length * $wire_capacitance}]
  foreach entry $entries {
    set load [expr {$load + [pin_capacitance [lindex $entry 0]]}]
  }
  return $load
}

proc tree_cell {entries x y} {
  global tree_cells
  set load [tree_load $entries $x $y]
  foreach {cell resistance} $tree_cells {
    if {$resistance * $load <= 0.1} {
      return $cell
    }
  }
  return $cell
}

# Whether the strongest tree cell drives the group from x, y within the sizing rule
proc within_reach {entries x y} {
  global tree_cells
  return [expr {[lindex $tree_cells end] * [tree_load $entries $x $y] <= 0.1}]
}

# A point inside a macro moves to the nearest edge, so that legalization has a short way to go
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - 2 && $x < $x_max + 2 && $y > $y_min - 2 && $y < $y_max + 2} {
      set moves [list [list [expr {$x_min - 4}] $y] [list [expr {$x_max + 4}] $y] \
        [list $x [expr {$y_min - 4}]] [list $x [expr {$y_max + 4}]]]
      set moves [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]]
      lassign [lindex $moves 0] distance x y
    }
  }
  return [list $x $y]
}

# GROUPING
# Entries are {iterm x y}. A set is cut across its longer side into parts that hold the same share
# of groups, so every group ends with at most the fanout limit.
proc bisect {entries groups} {
  if {$groups == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $entries] * $first_groups + $groups - 1) / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc add_tree_buffer {name cell x y entries} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  move_pins $entries $net
  [output_pin $inst] connect $net
  return $inst
}

proc pin_entry {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc move_pins {entries net} {
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffers and inverters that synthesis or placement left on the net are taken out. Their loads join
# the root, and those behind an odd number of inverters get one inverter of their own, with a tree
# of its own when they are many.
proc build_tree {name net} {
  global tree_fanout
  lassign [tree_sinks $net] sinks repeaters
  set even {}
  set odd {}
  foreach entry $sinks {
    lassign $entry iterm inversions
    if {$inversions % 2} {
      lappend odd [pin_entry $iterm]
    } else {
      lappend even [pin_entry $iterm]
    }
  }
  move_pins $even $net
  set inverted_buffers {}
  if {[llength $odd]} {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $odd {lindex $entry 1}]] / [llength $odd]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $odd {lindex $entry 2}]] / [llength $odd]}]
    set inverter [add_tree_buffer ${name}_inverted sg13g2_inv_2 $x $y $odd]
    [$inverter findITerm A] connect $net
    set inverted_buffers [concat [list $inverter] [build_tree ${name}_inverted [[$inverter findITerm Y] getNet]]]
  }
  foreach inst $repeaters {
    set output [[output_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set entries [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    pin_entry $iterm
  }]
  set sinks [llength $entries]
  if {$sinks <= $tree_fanout} {
    puts [format "control tree %-15s %5d sinks, left to the driver" $name $sinks]
    return $inverted_buffers
  }

  # Leaves and middle levels until one group is left, whose buffer stands at the driver. With
  # TREE_ROOT_FEED, a last group that even the strongest cell can't drive from there gets its buffer at
  # its centroid instead, and one more buffer at the driver feeds it through a single wire. In the
  # derivative a root buffer at the scan_en port, driving three branches up to 2 mm away, gave 1.287 ns
  # of slew at slow.
  global root_feed
  set buffers {}
  set counts {}
  for {set level 1} {1} {incr level} {
    set groups [expr {([llength $entries] + $tree_fanout - 1) / $tree_fanout}]
    set driver [net_driver $net]
    set at_driver 0
    if {$groups == 1} {
      lassign [pin_entry $driver] - x y
      set at_driver [expr {!$root_feed || [llength $entries] == 1 || [within_reach $entries $x $y]}]
    }
    set next {}
    set index 0
    foreach group [bisect $entries $groups] {
      if {!$at_driver} {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      }
      set cell [tree_cell $group $x $y]
      set inst [add_tree_buffer ${name}_tree_${level}_$index $cell $x $y $group]
      lappend buffers $inst
      lappend next [pin_entry [$inst findITerm A]]
      dict incr counts $cell
      incr index
    }
    set entries $next
    if {$at_driver} {
      [[lindex $buffers end] findITerm A] connect $net
      break
    }
  }
  puts [format "control tree %-15s %5d sinks, %4d buffers on %d levels (%s)" $name $sinks [llength $buffers] $level \
    [join [lmap {cell count} $counts {string cat $count " " $cell}] ", "]]
  return [concat $inverted_buffers $buffers]
}

# TIE CELLS
# Synthesis gives all constant inputs one tie cell of each value, and about 10,000 reset pins of flops
# without a reset hang on the high one. Repair left them behind chains of up to 26 buffers and
# inverters, which sign-off read at 2.8 ns of slew on some reset pins. A buffer tree on them crowded
# the north band past the router's capacity, so the loads are split into groups of at most 8 with a
# tie cell of their own at each group's centroid instead.
proc split_tie {tie} {
  global tree_fanout
  set name [string map {\\ {} . _ [ _ ] {}} [$tie getName]]
  set net [[output_pin $tie] getNet]
  lassign [tree_sinks $net] sinks repeaters
  set high [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
  set values {1 {} 0 {}}
  foreach entry $sinks {
    lassign $entry iterm inversions
    dict lappend values [expr {$high ^ ($inversions % 2)}] [pin_entry $iterm]
  }
  foreach inst $repeaters {
    set output [[output_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set ties {}
  dict for {value entries} $values {
    set groups [expr {([llength $entries] + $tree_fanout - 1) / $tree_fanout}]
    if {$groups == 0} {
      continue
    }
    set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set index 0
    foreach group [bisect $entries $groups] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      lappend ties [add_tree_buffer ${name}_tie${value}_$index $cell $x $y $group]
      incr index
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  puts [format "control tree %-15s %5d sinks, %4d tie cells, %d repeaters removed" $name [llength $sinks] \
    [llength $ties] [llength $repeaters]]
  return $ties
}

set tree_buffers {}
dict for {name net} $roots {
  lappend tree_buffers {*}[build_tree $name $net]
}
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]] &&
      [llength [lindex [tree_sinks [[output_pin $inst] getNet]] 0]] > $tree_fanout} {
    lappend tie_cells $inst
  }
}
set split_ties {}
foreach inst $tie_cells {
  lappend split_ties {*}[split_tie $inst]
}
detailed_placement

# The trees meet their slew and capacitance limits as built, so repair may neither resize nor rebuild them
set tree_nets [lsort -unique [lmap inst $tree_buffers {[[$inst findITerm A] getNet] getName}]]
lappend tree_nets {*}[lmap inst $tree_buffers {[[output_pin $inst] getNet] getName}]
set_dont_touch [get_nets [lsort -unique $tree_nets]]
set_dont_touch [get_cells [lmap inst $tree_buffers {$inst getName}]]
if {[llength $split_ties]} {
  set_dont_touch [get_nets [lmap inst $split_ties {[[output_pin $inst] getNet] getName}]]
  set_dont_touch [get_cells [lmap inst $split_ties {$inst getName}]]
}

set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)

# DESIGN
source flow/timing.tcl
source flow/report.tcl
read_db $layout_dir/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal1-Metal5
read_constraints

# Options that only the layout tool takes come from its hook
set ::layout_repair_design_options {}
set ::layout_cts_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)] && $::env(LAYOUT_TOOL_OPTIONS) ne ""} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# PORT BUFFERS
# buffer_ports leaves out clock inputs and ports under case analysis, so
# these get their buffer by hand, next to the pin
buffer_ports
foreach name {core_clk afe_clk ring_clk scan_clk scan_en test_mode test_occ_core test_occ_afe} {
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / (2.0 * $dbu), 20.0), [[$block getDieArea] xMax] / double($dbu) - 20.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / (2.0 * $dbu), 20.0), [[$block getDieArea] yMax] / double($dbu) - 20.0)}]
  set cell [expr {[string match *_clk $name] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_$name -net_name port_$name
}

# CONTROL TREES
# Built here rather than in placement, because scan_en and test_mode only
# get their port buffers above and repair_design would buffer them next
source flow/control_trees.tcl

# ELECTRICAL REPAIR
# Data nets are repaired to about 1.0 ns, 12% under the 1.13 ns limit, because routing and extraction
# add capacitance that the placement estimate does not see. The same margin runs after the trees and
# on global routes, and once more on the extracted parasitics of the routed database.
set slew_margin 12
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}$::layout_repair_design_options
detailed_placement

# EDGE REGISTER LEAVES
# The read of each SRAM port with edge registers launches at the macro's clock pin and captures at
# those registers. The pin and the register leaves (8 registers a leaf at most) hang on one parent
# buffer beside the macro, so that the two clocks share the whole tree but the last stage. A pin of the
# reads in LEADING_READS takes no leaf buffer of its own, so it leads the registers by one leaf delay,
# which the read's budget counts. Every other pin gets a leaf of the register leaves' cell and arrives with
# them: the buffers' B port reads over two cycles, and the tables, u_store and u_coef keep about 0.9 ns at
# 144 MHz without the lead. A port with more than 7 leaves exceeds the fanout limit of 8 under one parent,
# so its leaves go under middle buffers of up to 4, and a leading pin then gets one leaf buffer, which
# keeps the same lead.
# A leaf of sg13g2_buf_2 on 8 registers was too weak for the builder, which put an sg13g2_buf_16 under
# it and made those registers the latest of the core.
proc pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# The new buffer is returned as the driver of the first pin
proc add_buffer {cell pins name location} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_names $pins]] \
    -location $location -buffer_name $name -net_name $name
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

set edge_leaf_limit 7
set leading_reads $::env(LEADING_READS)
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_name [string map {\\ {} . _ [ _ ] {}} [$macro getName]]
  foreach port {A B} {
    set clock_pin [$macro findITerm ${port}_CLK]
    set registers {}
    foreach iterm [$macro getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend registers [[$load getInst] findITerm CLK]
        }
      }
    }
    if {$clock_pin eq "NULL" || [llength $registers] == 0} {
      continue
    }

    # The pin and its registers must share one clock net, which behind a read gate is the gate's output
    set clock_net [$clock_pin getNet]
    foreach iterm $registers {
      if {[$iterm getNet] ne $clock_net} {
        error "edge leaves: [[$iterm getInst] getName] is not clocked with [$macro getName] ${port}_CLK"
      }
    }

    set balanced 1
    foreach {pattern leading_port} $leading_reads {
      if {[string match $pattern [[$macro getMaster] getName]] && $port eq $leading_port} {
        set balanced 0
      }
    }

    set name edge_${macro_name}_$port
    set ordered [lsort -real -index 0 [lmap iterm $registers {list [lindex [pin_location $iterm] 0] $iterm}]]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      lappend groups [lmap entry [lrange $ordered $first [expr {$first + 7}]] {lindex $entry 1}]
    }
    set parent [add_buffer sg13g2_buf_4 [concat [list $clock_pin] $registers] ${name}_parent \
      [centroid [concat [list $clock_pin] $registers]]]
    set leaves {}
    foreach members $groups {
      lappend leaves [add_buffer sg13g2_buf_4 $members ${name}_leaf[llength $leaves] [centroid $members]]
    }
    if {$balanced} {
      lappend leaves [add_buffer sg13g2_buf_4 [list $clock_pin] ${name}_macro [pin_location $clock_pin]]
    }
    if {[llength $leaves] > $edge_leaf_limit} {
      set inputs [lmap leaf $leaves {$leaf findITerm A}]
      for {set first 0; set group 0} {$first < [llength $inputs]} {incr first 4; incr group} {
        set members [lrange $inputs $first [expr {$first + 3}]]
        add_buffer sg13g2_buf_4 $members ${name}_middle$group [centroid $members]
      }
      if {!$balanced} {
        add_buffer sg13g2_buf_2 [list $clock_pin] ${name}_macro [pin_location $clock_pin]
      }
    }
    puts "edge leaves: [$macro getName] ${port}_CLK with [llength $registers] registers on [llength $leaves] leaves,\
      [expr {$balanced ? "pin on its own leaf" : "pin leading"}]"
  }
}
detailed_placement

# CLOCK TREES
# The trees are built from the clock ports, through the OCCs and the ring
# mux and through every functional clock gate. Given the OCC and mux outputs
# as its nets, the builder leaves each net behind a gate unbuilt, and gated
# branches built by hand ahead of it came out up to 0.9 ns apart; from the
# ports it balances them with the rest (runs/power_gating.rst). The Liberty
# fanout limit of 8 bounds every leaf on its own, and the cluster size sets
# the group under one driver instead. At 8 the core registers fell into
# patches of about 30 with a driver each, and every patch rounded its last
# leaf up. At 64 a driver takes up to 7 leaves.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 64 {*}$::layout_cts_options
detailed_placement

# LONG LEAVES
# The builder left leaves of gated banks with eight registers over up to 200 x 350 um, and up to 960 um
# of wire. Where a leaf's registers span more than LEAF_SPAN_UM (width plus height), the far half of
# them moves to a copy of the leaf driver beside them, on the same parent net, so that both halves keep
# the depth of the tree. A parent that already drives eight pins keeps its leaf whole.
# A leaf whose registers lie across a macro from its driver is split the same way, however small, with
# the registers beyond the macro on the copy. SRAM clock pins count as registers here, and a leaf of two
# or three registers over LEAF_SPAN_UM is split too, its driver staying where it is: the derivative had
# the four write clocks of the buffers on one leaf of 972 um, and the base two freq_pen registers 940 um
# apart. One reference generator leaf at 144 MHz had four registers
# below u_ref0 and one above it, 234 um apart, and its wire went round the 784 um table for 1,589 um.
set leaf_span $::env(LEAF_SPAN_UM)

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# The registers that a macro separates from the driver at x, y, or none
proc beyond_macro {registers x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set beyond {}
    foreach entry $registers {
      lassign $entry register_x register_y
      set across_y [expr {($y < $bottom && $register_y > $top) || ($y > $top && $register_y < $bottom)}]
      set across_x [expr {($x < $left && $register_x > $right) || ($x > $right && $register_x < $left)}]
      set within_x [expr {$x > $left && $x < $right && $register_x > $left && $register_x < $right}]
      set within_y [expr {$y > $bottom && $y < $top && $register_y > $bottom && $register_y < $top}]
      if {($within_x && $across_y) || ($within_y && $across_x)} {
        lappend beyond $entry
      }
    }
    if {[llength $beyond]} {
      return $beyond
    }
  }
  return {}
}

set split 0
set kept 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set parent [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $parent eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "CLK" && [string match sg13g2_*df* [$sink getName]]) || ([$sink isBlock] && [string match *_CLK $pin])} {
        lappend registers [list {*}[pin_location $iterm] $iterm]
      } else {
        set registers {}
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lassign [pin_location [$inst findITerm X]] driver_x driver_y
  set far [beyond_macro $registers $driver_x $driver_y]
  if {[llength $far] == 0} {
    if {[llength $registers] < 2} {
      continue
    }
    set xs [lmap entry $registers {lindex $entry 0}]
    set ys [lmap entry $registers {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span} {
      continue
    }
    set ordered [lsort -real -index [expr {$width > $height ? 0 : 1}] $registers]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
  }

  # A driver with every register beyond the macro moves to them
  if {[llength $far] == [llength $registers]} {
    lassign [centroid [lmap entry $far {lindex $entry 2}]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
    continue
  }
  set parent_loads 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr parent_loads
    }
  }
  if {$parent_loads >= 8} {
    incr kept
    continue
  }
  set copy [odb::dbInst_create $block $master [$inst getName]_far]
  set net [odb::dbNet_create $block [$inst getName]_far_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $net
  foreach entry $far {
    [lindex $entry 2] disconnect
    [lindex $entry 2] connect $net
  }
  lassign [centroid [lmap entry $far {lindex $entry 2}]] x y
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "long leaves: $split split, $moved drivers moved beyond a macro, $kept kept whole under a full parent"
detailed_placement

# SHIFT CLOCK BALANCE
# In shift mode scan_clk clocks every domain, so the crossing paths and the
# scan outputs see the difference between the trees. The afe and ring trees
# are much shallower than the core tree, so their scan_clk inputs are delayed
# by a chain of buffers until each domain's mean arrival meets the core's.
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the trees stand.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CLOCK-PATH SLEW
# The constraints bound the slew on clock paths at 0.3 ns, and the builder aims only at the register
# pins. A branch driver of a gated slot bank, with its leaves 300 um apart, left 0.319 ns at a leaf
# input after routing. Every tree driver whose loads see more than three quarters of the limit by
# the placement estimate therefore takes the next drive strength.
set clock_slew_aim 0.225
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
      }
    }
    if {$worst > $clock_slew_aim} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr resized
    }
  }
  puts "clock-path slew: $resized tree drivers resized in round $round"
  if {$resized == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

proc sampled_clock_pins {} {
  set pins {core {} afe {} ring {}}
  set listing [open $::env(LAYOUT_DIR)/scan_chains.txt]
  set count 0
  foreach line [split [read $listing] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line index domain position name
    if {[incr count] % 16 == 0} {
      dict lappend pins $domain [string map {[ \\[ ] \\]} $name]/CLK
    }
  }
  close $listing
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 4 [get_pins $pin]]
    regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
    set sum [expr {$sum + $late}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrivals {pins} {
  set means {}
  foreach domain {core afe ring} {
    dict set means $domain [mean_arrival [dict get $pins $domain]]
  }
  return $means
}

set clock_pins [sampled_clock_pins]
set shift_muxes {afe u_occ_afe.u_shift_mux.u_mux ring u_ring_clk_mux.u_mux}
set means [arrivals $clock_pins]
puts [format "shift clock: mean arrival core %.3f afe %.3f ring %.3f ns" {*}[dict values $means]]

set step 0.12
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach domain {afe ring} {
    set lag [expr {[dict get $means core] - [dict get $means $domain]}]
    set count [expr {int(round($lag / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set mux [$block findInst [dict get $shift_muxes $domain]]
      set location [pin_location [$mux findITerm A1]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$mux getName]/A1] -location $location \
        -buffer_name shift_delay_$domain -net_name shift_delay_$domain
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [arrivals $clock_pins]
  puts [format "shift clock: mean arrival core %.3f afe %.3f ring %.3f ns" {*}[dict values $means]]
}
foreach inst [$block getInsts] {
  if {[string match shift_delay_* [$inst getName]] || [string match port_*_clk* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# REPAIR AFTER THE TREES
# Setup is repaired to 0.35 ns, the specification's 0.30 ns goal with 0.05 ns for the difference
# between the estimate and sign-off's extraction
stage_report cts_built

repair_design -slew_margin $slew_margin {*}$::layout_repair_design_options
repair_timing -setup -setup_margin 0.35
repair_timing -hold -hold_margin 0.05
detailed_placement

estimate_parasitics -placement
stage_report cts

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def

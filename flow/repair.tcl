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

# CONTROL NETS
# A leaf of the scan_en tree in the buffer channel of the derivative also drove the scan enables of two
# register-file clock gates 2.5 mm away in the north, over 0.42 pF of wire, which sign-off read at
# 1.234 ns. With REPAIR_CASE_NETS the repair passes the layout tool's own repair options to
# repair_design, as the tree stage does, so that the nets under case analysis are repaired too, and a
# load farther than 600 um from the driver of its control-tree net moves to the net of the same tree
# whose driver is nearest to it and drives fewer than eight pins. Only the trees' sinks move, never
# their buffers, so no branch can end up under itself. The trees hold no inverter, so every
# net of one tree carries the same signal. The trees' nets are held from repair, so each move lifts
# that hold for the moment.
set ::layout_repair_design_options {}
set control_reach 600.0
set repair_case_nets $::env(REPAIR_CASE_NETS)
if {$repair_case_nets && [info exists ::env(LAYOUT_TOOL_OPTIONS)] && $::env(LAYOUT_TOOL_OPTIONS) ne ""} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc move_far_control_loads {reach} {
  set trees {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![regexp {^(.+)_tree_[0-9]+_[0-9]+$} [[$driver getInst] getName] -> tree]} {
      continue
    }
    dict lappend trees $tree [list $net $driver $loads]
  }
  set moved {}
  dict for {tree nets} $trees {
    foreach entry $nets {
      lassign $entry net driver -
      lassign [iterm_location $driver] driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
          continue
        }
        lassign [iterm_location $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
          continue
        }
        set best ""
        foreach other $nets {
          lassign $other other_net other_driver other_loads
          if {$other_net eq $net || $other_loads >= 8} {
            continue
          }
          lassign [iterm_location $other_driver] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $other_net $distance]
          }
        }
        if {$best eq "" || [lindex $best 1] > $reach} {
          continue
        }
        set target [lindex $best 0]
        set kept [list [$net isDoNotTouch] [$target isDoNotTouch]]
        $net setDoNotTouch 0
        $target setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        $net setDoNotTouch [lindex $kept 0]
        $target setDoNotTouch [lindex $kept 1]
        set index [lsearch -exact -index 0 $nets $target]
        lset nets $index 2 [expr {[lindex $nets $index 2] + 1}]
        lappend moved $net $target
        puts [format "repair: %s/%s moved from %s to %s, %.0f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$net getName] [$target getName] [lindex $best 1]]
      }
    }
  }
  foreach net [lsort -unique $moved] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength [lsort -unique $moved]]
}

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
# 0.19 ns at slow. A leaf of a gated bank whose registers lie far apart read 174 ps there (0.209 ns at
# slow in this extraction), so every tree driver with a register clock pin over 0.175 ns at slow takes
# the next drive strength. A driver that is already the strongest buffer gets a new buffer at the far
# pins instead, because its wire, not its drive, sets their slew.
set clock_pin_aim 0.175
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Every other pin of the trees is held to TREE_SLEW_AIM. Late leaves, resized below, loaded a small
# branch driver of the derivative until the leaves' inputs read 0.397 ns at slow.
set ::tree_slew_aim $::env(TREE_SLEW_AIM)

# Each tree driver with register clock pins over the aim, or other tree pins over the tree aim, with those pins
proc slow_clock_drivers {aim stronger} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master] && $master ne "sg13g2_buf_16"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        if {[get_property $pin slew_max] > $::tree_slew_aim} {
          lappend pins $iterm
        }
        continue
      }
      if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $aim} {
        lappend pins $iterm
      } elseif {[get_property $pin slew_max] > $::tree_slew_aim} {
        lappend pins $iterm
      }
    }
    if {[llength $pins]} {
      lappend drivers [list $inst $pins]
    }
  }
  return $drivers
}

proc strengthen_clock_driver {inst pins stronger} {
  set master [[$inst getMaster] getName]
  if {[dict exists $stronger $master]} {
    puts "repair: [$inst getName] $master to [dict get $stronger $master]"
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set name [$inst getName]_far
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
    -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
    -buffer_name $name -net_name $name
  [[lindex $pins 0] getNet] setSigType CLOCK
  puts "repair: [$inst getName] $master keeps its cell, [llength $pins] far pins on a new buffer"
}

# CLOCK INSERTION
# The specification allows 3.0 ns of insertion on core_clk and 2.7 ns on afe_clk. The extraction with
# the LEF's vias reads the trees about 0.3 ns later than the estimate that the builder balanced. The
# leaf driver of every register clock pin later than its aim (INSERTION_AIMS) at slow in func therefore
# takes the next drive strength, or its own driver does where the leaf is already the strongest buffer.
# The arrival property is the latest over every scene, which can be shift mode's, so each pin's arrival
# is read in the func scene of LATE_LEAF_SCENE instead.
set insertion_aims $::env(INSERTION_AIMS)
set ::late_leaf_scene $::env(LATE_LEAF_SCENE)

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::late_leaf_scene -digits 4 $pin]
  set late ""
  foreach {-> clock value} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  return $late
}

proc late_clock_drivers {aims stronger} {
  set drivers {}
  set ::latest_register {}
  set ::spare_arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $aims $clocks]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {[string match spare_* [get_full_name $pin]]} {
      lappend ::spare_arrivals [list $pin $clocks $arrival]
    } elseif {![dict exists $::latest_register $clocks] || $arrival > [dict get $::latest_register $clocks]} {
      dict set ::latest_register $clocks $arrival
    }
    if {$arrival <= [dict get $aims $clocks]} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![dict exists $stronger [get_property $driver ref_name]]} {
      set input [get_pins -quiet [get_full_name $driver]/A]
      if {$input eq ""} {
        continue
      }
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    if {[dict exists $stronger [get_property $driver ref_name]]} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [lmap name [dict keys $drivers] {[ord::get_db_block] findInst $name}]
}

# SPARE CLOCK GATES
# A spare group's gate stands where the builder puts a leaf buffer, but the gate and its five flops on one
# unbuffered net take about 0.1 ns longer than a leaf. In the derivative one group under the latest branch
# thus came 0.094 ns after every functional register and set the core skew at 0.643 ns. A gate whose flops
# come after every functional register of their clock, and after the aim, takes its clock one level up,
# from the net of its driver's input, where that net drives fewer than eight pins. It reads the arrivals
# of late_clock_drivers.
proc late_spare_gates {aims} {
  set gates {}
  foreach entry $::spare_arrivals {
    lassign $entry pin clock arrival
    if {$arrival <= [dict get $aims $clock] || ![dict exists $::latest_register $clock] ||
        $arrival <= [dict get $::latest_register $clock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match spare_*_gate [get_full_name $driver]]} {
      dict set gates [get_full_name $driver] 1
    }
  }
  return [lmap name [dict keys $gates] {[ord::get_db_block] findInst $name}]
}

proc lift_clock_pin {gate} {
  set clock_pin [$gate findITerm CLK]
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set parent [$input getNet]
  set loads 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return 0
  }
  # Spare cells and clock nets are held from repair, so the hold is lifted for the move
  set old [$clock_pin getNet]
  set held [list $gate [$gate isDoNotTouch] $old [$old isDoNotTouch] $parent [$parent isDoNotTouch]]
  foreach {object hold} $held {
    $object setDoNotTouch 0
  }
  puts "repair: [$gate getName] clock from [$old getName] to [$parent getName]"
  $clock_pin disconnect
  $clock_pin connect $parent
  foreach {object hold} $held {
    $object setDoNotTouch $hold
  }
  return 1
}

# REPAIR ON EXTRACTED PARASITICS
# Each round reads the extraction as sign-off scales it, repairs slews with the 12% margin of the
# earlier stages and setup to 0.35 ns, and routes the changed nets again. The first round always runs,
# a second only where the first left a slew over its limit, setup under 0.32 ns or hold under 0.03 ns.
# The extraction drops the router's patches, so each result is written ahead of it.
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $layout_dir/repair_drc.rpt]
extract_routed repair
for {set round 0} {$round < 2} {incr round} {
  set setup [sta::worst_slack -max -corner slow]
  set hold [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner shift_fast])}]
  set slews [sta::max_slew_violation_count]
  set clock_drivers [slow_clock_drivers $clock_pin_aim $stronger]
  set late_drivers [late_clock_drivers $insertion_aims $stronger]
  set late_gates [late_spare_gates $insertion_aims]
  puts [format "repair: before round %d, setup slow %.3f, hold fast %.3f ns, %d slew violations, %d slow clock leaves, %d late clock leaves, %d late spare gates" \
    $round $setup $hold $slews [llength $clock_drivers] [llength $late_drivers] [llength $late_gates]]
  if {$round > 0 && $setup >= 0.32 && $hold >= 0.03 && $slews == 0 && [llength $clock_drivers] == 0 &&
      [llength $late_drivers] == 0} {
    break
  }

  global_route -start_incremental
  if {$round == 0 && $repair_case_nets} {
    puts "repair: [move_far_control_loads $control_reach] control nets changed"
  }
  foreach entry $clock_drivers {
    strengthen_clock_driver {*}$entry $stronger
  }
  foreach inst $late_drivers {
    if {[lsearch -exact -index 0 $clock_drivers $inst] < 0} {
      strengthen_clock_driver $inst {} $stronger
    }
  }
  foreach gate $late_gates {
    lift_clock_pin $gate
  }
  repair_design -slew_margin 12 {*}$::layout_repair_design_options
  repair_timing -setup -setup_margin 0.35
  # A table's data pin in the derivative read 0.03 ns less hold once routed than on the global route
  repair_timing -hold -hold_margin 0.08
  detailed_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args

  set violations [count_markers $layout_dir/repair_drc.rpt]
  set antennas [check_antennas -report_file $layout_dir/repair_antenna.rpt]
  write_db $layout_dir/repair.odb
  write_def $layout_dir/repair.def
  extract_routed repair
}

# REPORTS
stage_report repair [list "router violations $violations" "antenna violations $antennas" \
  "slew violations [sta::max_slew_violation_count]" \
  "clock leaves over $clock_pin_aim ns [llength [slow_clock_drivers $clock_pin_aim $stronger]]" \
  "late clock leaves [llength [late_clock_drivers $insertion_aims $stronger]]"]

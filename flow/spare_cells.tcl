# SPARE CELLS
# Every input is tied. The spare flops hang on a spare clock gate that is held closed, so they are
# clocked for timing but never toggle.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_groups {core 40 afe 6 ring 4}
set spare_mix {
  sg13g2_sdfrbpq_1 4
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_inv_1 3
  sg13g2_inv_2 1
  sg13g2_mux2_1 1
  sg13g2_buf_1 1
  sg13g2_buf_2 1
}
set spare_roots {core u_occ_core.u_mode_mux.u_mux afe u_occ_afe.u_mode_mux.u_mux ring u_ring_clk_mux.u_mux}
set tie_fanout 8

# DOMAIN REGIONS
# A flop belongs to the domain whose clock mux drives its clock pin, past any buffers and clock gates
set root_domains {}
dict for {domain root} $spare_roots {
  dict set root_domains [[[[$block findInst $root] findITerm X] getNet] getName] $domain
}
set flop_points {core {} afe {} ring {}}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 32 && ![dict exists $root_domains [$net getName]]} {incr depth} {
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
        set input [[$iterm getInst] findITerm A]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
        set input [[$iterm getInst] findITerm CLK]
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {[dict exists $root_domains [$net getName]]} {
    set box [$inst getBBox]
    dict lappend flop_points [dict get $root_domains [$net getName]] \
      [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  }
}

# KEEP-OUTS
# Every macro, placement blockage and region fence, grown by the margin. Soft blockages count too,
# because legalization ignores them and would leave a group in a table channel or the corridor.
set keepout_margin 10.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend keepouts {*}[$region getBoundaries]
}
set keepouts [lmap box $keepouts {
  list [expr {double([$box xMin]) / $dbu - $keepout_margin}] [expr {double([$box yMin]) / $dbu - $keepout_margin}] \
    [expr {double([$box xMax]) / $dbu + $keepout_margin}] [expr {double([$box yMax]) / $dbu + $keepout_margin}]
}]

# FREE ROW SPANS
# Each row becomes its stretches clear of the keep-outs, as {y x_min x_max} in um with y at its foot
set free_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set spans [list [list [expr {double([$box xMin]) / $dbu + $keepout_margin}] \
    [expr {double([$box xMax]) / $dbu - $keepout_margin}]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right upper
    if {$upper <= $y || $bottom >= $top} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span x_min x_max
      if {$x_min < min($x_max, $left)} {
        lappend cut [list $x_min [expr {min($x_max, $left)}]]
      }
      if {max($x_min, $right) < $x_max} {
        lappend cut [list [expr {max($x_min, $right)}] $x_max]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lappend free_spans [list $y {*}$span]
  }
}

proc free_site {x y} {
  global free_spans
  set best ""
  foreach span $free_spans {
    lassign $span row_y x_min x_max
    set distance [expr {abs($row_y - $y)}]
    if {$best ne "" && $distance >= $best} {
      continue
    }
    set site_x [expr {min(max($x, $x_min), $x_max)}]
    set distance [expr {$distance + abs($site_x - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set site [list $site_x $row_y]
    }
  }
  return $site
}

proc worst_distance {points grid} {
  set worst 0.0
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach site $grid {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$distance <= $worst} {
        set nearest ""
        break
      }
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      set worst $nearest
    }
  }
  return $worst
}

# GRID
# A domain's area is the box of the 50 um tiles that hold its flops, which keeps the afe and ring
# groups near their own logic. Alternate rows are shifted by half a column, and columns twice the
# row pitch apart then cover the area with the least Manhattan distance. Of the row counts next to
# that ratio and both shifts, the grid with the nearest worst flop is kept.
proc grid_points {domain points count} {
  set tile 50.0
  set tiles_x {}
  set tiles_y {}
  foreach point $points {
    lappend tiles_x [expr {floor([lindex $point 0] / $tile)}]
    lappend tiles_y [expr {floor([lindex $point 1] / $tile)}]
  }
  set x_min [expr {[tcl::mathfunc::min {*}$tiles_x] * $tile}]
  set width [expr {([tcl::mathfunc::max {*}$tiles_x] + 1) * $tile - $x_min}]
  set y_min [expr {[tcl::mathfunc::min {*}$tiles_y] * $tile}]
  set height [expr {([tcl::mathfunc::max {*}$tiles_y] + 1) * $tile - $y_min}]

  set ideal [expr {sqrt(2.0 * $count * $height / $width)}]
  set best ""
  for {set rows [expr {max(1, int(floor($ideal)) - 1)}]} {$rows <= min($count, int(ceil($ideal)) + 1)} {incr rows} {
    foreach shift {-0.25 0.25} {
      set grid {}
      for {set row 0} {$row < $rows} {incr row} {
        set columns [expr {$count * ($row + 1) / $rows - $count * $row / $rows}]
        set pitch [expr {$width / $columns}]
        set offset [expr {$row % 2 ? $shift * $pitch : -$shift * $pitch}]
        for {set column 0} {$column < $columns} {incr column} {
          lappend grid [free_site [expr {$x_min + ($column + 0.5) * $pitch + $offset}] \
            [expr {$y_min + ($row + 0.5) * $height / $rows}]]
        }
      }
      set worst [worst_distance $points $grid]
      if {$best eq "" || $worst < $best} {
        set best $worst
        set best_rows $rows
        set best_grid $grid
      }
    }
  }
  puts [format "spare cells: %s area x %.0f to %.0f um, y %.0f to %.0f um, %d groups in %d rows, worst flop %.0f um" \
    $domain $x_min [expr {$x_min + $width}] $y_min [expr {$y_min + $height}] $count $best_rows $best]
  return [pull_to_registers $domain $points $best_grid $::env(SPARE_REACH)]
}

# A group far from every register of its domain gets a tree branch of its own, which is longer than
# those of the registers around it. Such a group is moved to the nearest register, as long as the
# domain's worst register stays within its spare-distance goal.
set spare_goals {core 350.0 afe 210.0 ring 210.0}

proc pull_to_registers {domain points grid reach} {
  global spare_goals
  set goal [dict get $spare_goals $domain]
  set moved 0
  for {set index 0} {$index < [llength $grid]} {incr index} {
    lassign [lindex $grid $index] x y
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set target $point
      }
    }
    if {$nearest <= $reach} {
      continue
    }
    set trial [lreplace $grid $index $index [free_site {*}$target]]
    if {[worst_distance $points $trial] <= $goal} {
      set grid $trial
      incr moved
      puts [format "spare cells: %s group %d moved from %.0f, %.0f um to the register %.0f um away" \
        $domain $index $x $y $nearest]
    }
  }
  puts [format "spare cells: %s, %d groups moved, worst flop %.0f um" $domain $moved [worst_distance $points $grid]]
  return $grid
}

# GROUPS
proc add_spare {name master_name x y} {
  global block db dbu
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tied inputs share a tie cell with at most the fanout limit of others
proc tie_inputs {name master_name x y iterms} {
  global block tie_fanout
  set ties {}
  for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
    set tie_name ${name}_[llength $ties]
    set tie [add_spare $tie_name $master_name $x $y]
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm [dict get {sg13g2_tielo L_LO sg13g2_tiehi L_HI} $master_name]] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  return $ties
}

set spare_logic {}
set spare_ties {}
set spare_flops 0
dict for {domain count} $spare_groups {
  set root_net [[[$block findInst [dict get $spare_roots $domain]] findITerm X] getNet]
  set group 0
  foreach point [grid_points $domain [dict get $flop_points $domain] $count] {
    lassign $point x y
    set prefix spare_${domain}_$group
    set low {}
    set high {}

    set gate [add_spare ${prefix}_gate sg13g2_slgcp_1 $x $y]
    [$gate findITerm CLK] connect $root_net
    set gated [odb::dbNet_create $block ${prefix}_clock]
    [$gate findITerm GCLK] connect $gated
    lappend spare_logic $gate

    # Tied enables would stop the gated clock in timing and leave the flops unclocked. A flop held in
    # reset keeps the gate closed instead, which timing cannot see through.
    set holder [add_spare ${prefix}_hold sg13g2_sdfrbpq_1 $x $y]
    set enable [odb::dbNet_create $block ${prefix}_enable]
    [$holder findITerm Q] connect $enable
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $enable
    [$holder findITerm CLK] connect $gated
    lappend low [$holder findITerm D] [$holder findITerm SCD] [$holder findITerm SCE] [$holder findITerm RESET_B]
    incr spare_flops

    dict for {master_name number} $spare_mix {
      for {set index 0} {$index < $number} {incr index} {
        set inst [add_spare ${prefix}_[string map {sg13g2_ ""} $master_name]_$index $master_name $x $y]
        if {[$inst findITerm CLK] ne "NULL"} {
          [$inst findITerm CLK] connect $gated
          lappend high [$inst findITerm RESET_B]
          lappend low [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
          incr spare_flops
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low $iterm
          }
        }
        lappend spare_logic $inst
      }
    }
    lappend spare_ties {*}[tie_inputs ${prefix}_low sg13g2_tielo $x $y $low]
    lappend spare_ties {*}[tie_inputs ${prefix}_high sg13g2_tiehi $x $y $high]
    incr group
  }
}

# Repair must leave the spare gates and ties alone. The flops stay free, because the clock tree
# builder refuses a register that is marked so.
set_dont_touch [get_cells [lmap inst [concat $spare_logic $spare_ties] {$inst getName}]]
puts [format "spare cells: %d cells and %d ties in %d groups, %d of them flops" \
  [expr {[llength $spare_logic] + $spare_flops}] [llength $spare_ties] [tcl::mathop::+ {*}[dict values $spare_groups]] $spare_flops]

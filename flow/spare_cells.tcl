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
# A flop belongs to the domain whose clock mux drives its clock pin, past any buffers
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
  for {set depth 0} {$depth < 16 && ![dict exists $root_domains [$net getName]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[dict exists $root_domains [$net getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flop_points [dict get $root_domains [$net getName]] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# The region is the box of the middle 96% of the domain's flops on each axis, cut into rows of
# evenly spaced points. Each point takes the place of the nearest flop that is not already next to
# another group, so no group lands on a macro or outside the domain.
proc grid_points {domain points count} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set edge [expr {[llength $points] / 50}]
  set x_min [lindex $xs $edge]
  set width [expr {max([lindex $xs end-$edge] - $x_min, 1.0)}]
  set y_min [lindex $ys $edge]
  set height [expr {max([lindex $ys end-$edge] - $y_min, 1.0)}]
  set rows [expr {min($count, max(1, round(sqrt($count * $height / $width))))}]
  puts [format "spare cells: %s region x %.0f to %.0f um, y %.0f to %.0f um, %d groups in %d rows" $domain \
    $x_min [expr {$x_min + $width}] $y_min [expr {$y_min + $height}] $count $rows]

  set grid {}
  for {set row 0} {$row < $rows} {incr row} {
    set columns [expr {$count * ($row + 1) / $rows - $count * $row / $rows}]
    set gap [expr {min($width / $columns, $height / $rows) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_min + ($column + 0.5) * $width / $columns}]
      set y [expr {$y_min + ($row + 0.5) * $height / $rows}]
      set best ""
      set nearest [list $x $y]
      foreach point $points {
        lassign $point point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best ne "" && $distance >= $best} {
          continue
        }
        set crowded 0
        foreach taken $grid {
          if {abs([lindex $taken 0] - $point_x) + abs([lindex $taken 1] - $point_y) < $gap} {
            set crowded 1
            break
          }
        }
        if {!$crowded} {
          set best $distance
          set nearest $point
        }
      }
      lappend grid $nearest
    }
  }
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

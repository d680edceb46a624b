# SCAN CHAINS
# Chains are stitched by location after global placement: 16 core chains,
# 2 afe chains and 1 ring chain, never mixing clock domains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count {core 16 afe 2 ring 1}
set chain_base {core 0 afe 16 ring 18}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock root of a flop, found by walking back through buffers, inverters and
# the functional clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && ![string match u_occ_* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# A net left without loads goes, with the cells that only drove it
proc drop_dead_net {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_net $block $input
  }
}

set flops {core {} afe {} ring {}}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch -glob -- $root {
    u_occ_core* { set domain core }
    u_occ_afe* { set domain afe }
    u_ring_clk_mux* { set domain ring }
    default { error "scan stitch: [$inst getName] is clocked from '$root'" }
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Boustrophedon walk through a set of flops: bands of the given height,
# taken upwards or downwards, each band crossed the other way from the last
proc snake {entries band upwards} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int(floor([lindex $entry 2] / $band))}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upwards} {
    set keys [lreverse $keys]
  }
  set walk {}
  set eastwards 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    lappend walk {*}$row
    set eastwards [expr {!$eastwards}]
  }
  return $walk
}

# Each domain is cut into vertical strips of equal flop count. A chain goes
# up the west half of its strip and comes down the east half, so that both
# ends lie near the scan ports on the south edge. The band height that
# minimizes the wire of a snake over area A with n flops is sqrt(3 A / n).
proc chain_order {entries count} {
  set by_x [lsort -real -index 1 $entries]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]

    set ys [lsort -real [lmap entry $strip {lindex $entry 2}]]
    set xs [lmap entry $strip {lindex $entry 1}]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0) / 2}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set band [expr {sqrt(3.0 * $width * $height / max($half, 1))}]
    set band [expr {min(max($band, 3.78), 200.0)}]

    lappend chains [concat [snake $west $band 1] [snake $east $band 0]]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, so the last flop
# that is no such stage is moved to the end
proc avoid_sync_end {chain} {
  set length [llength $chain]
  for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
    if {![string match "*meta*" [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index == $length - 1} {
    return $chain
  }
  set tail_entry [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $tail_entry]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties every scan output low through a port buffer. The buffer stays
# and takes the last flop instead, and a tie left without loads goes.
proc drive_output {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [net_driver $port_net]
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      drop_dead_net $block $old_net
      return
    }
    $bterm disconnect
    drop_dead_net $block $port_net
  }
  $bterm connect $net
}

set listing [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $listing "# chain domain position instance (position 0 follows scan_in)"
set stitched 0
foreach domain {core afe ring} {
  set count [dict get $chain_count $domain]
  set base [dict get $chain_base $domain]
  set chains [chain_order [dict get $flops $domain] $count]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$base + $chain}]
    set order [avoid_sync_end [lindex $chains $chain]]
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    set length 0.0
    set last_x ""

    foreach entry $order {
      lassign $entry inst x y
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
      if {$last_x ne ""} {
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      puts $listing "$index $domain $position [string map {\\ {}} [$inst getName]]"
      incr position
      incr stitched
    }
    drive_output $block "scan_out\[$index\]" $previous

    puts [format "scan chain %2d (%s): %d flops, %.0f um between flops" $index $domain [llength $order] $length]
  }
}
close $listing
puts "scan stitch: $stitched flops in [expr {[dict get $chain_base ring] + 1}] chains"

set kit $::env(KIT_REF)
set def_file $::env(CHECK_DEF)
set chains_file $::env(SCAN_CHAINS)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

# TARGETS
# Each layout has its own outline (width and height) and its own edges for the core clock ports. The layout
# is named by make, because a DEF of the wrong outline must fail rather than choose its own targets.
set layouts {
  base {outline {1.3 1} core_clock_edges north}
  tall {outline {1 1.3} core_clock_edges {west east}}
}
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
if {![dict exists $layouts $layout]} {
  puts "CHECK_LAYOUT must name the layout ([join [dict keys $layouts] " or "]), not '$layout'"
  exit 1
}
lassign [dict get $layouts $layout outline] outline_width outline_height
set outline_tolerance 0.01
# Utilization may fall 10 points below the planned 62%, and rise to 70% at most
set utilization_low 0.52
set utilization_high 0.70
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 6.0}]
set top_signal_layer Metal5
set chain_domains {core {0 15} afe {16 17} ring {18 18}}

# DESIGN
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0

# Each target runs in its own catch, so that a script error counts as a failure of that target
# and the others are still reported.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} outcome]} {
    set outcome [list 0 "could not be checked: [string map {\n " "} $outcome]"]
  }
  lassign $outcome passed figure
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc shorten {items} {
  if {[llength $items] > 6} {
    return "[lrange $items 0 5] and [expr {[llength $items] - 6}] more"
  }
  return $items
}

set macros {}
set cells {}
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  dict set by_name [plain_name $inst] $inst
}

# Chain listings may give names with or without the escapes of the netlist
proc find_inst {name} {
  global by_name
  set name [string map {\\ ""} $name]
  if {[dict exists $by_name $name]} {
    return [dict get $by_name $name]
  }
  return NULL
}

# OUTLINE
check outline {
  set width [microns [expr {[$die xMax] - [$die xMin]}]]
  set height [microns [expr {[$die yMax] - [$die yMin]}]]
  set ratio [expr {$width / $height}]
  set error [expr {abs($ratio * $outline_height / $outline_width - 1.0)}]
  list [expr {$error <= $outline_tolerance}] \
    [format "die %.2f x %.2f um, %.4f : 1 (%.2f%% from %s's %g : %g, limit %.0f%%)" $width $height $ratio \
      [expr {100 * $error}] $layout $outline_width $outline_height [expr {100 * $outline_tolerance}]]
}

# UTILIZATION
# Fill and decap cells are left out, because they only take up what placement left free
check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  list [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (cells %.0f + macros %.0f over core %.0f um2, bounds %.0f%% to %.0f%%)" \
      [expr {100 * $utilization}] $cell_area $macro_area $core_area \
      [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# KEEP-OUTS
# A macro is kept clear either by rows cut back around it or by a halo of its own
check keep-outs {
  set rows [lmap row [$block getRows] {corners [$row getBBox]}]
  set bad {}
  set zones {}
  set margin [expr {round(($halo - 0.001) * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set zone [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend zones [list [plain_name $inst] $zone]
    set own_halo [$inst getHalo]
    if {$own_halo ne "NULL" && [microns [$own_halo xMin]] >= $halo - 0.001 && [microns [$own_halo yMin]] >= $halo - 0.001 \
        && [microns [$own_halo xMax]] >= $halo - 0.001 && [microns [$own_halo yMax]] >= $halo - 0.001} {
      continue
    }
    foreach row $rows {
      if {[overlaps $row $zone]} {
        lappend bad "[plain_name $inst] has rows within $halo um"
        break
      }
    }
  }
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 1]]} {
        lappend intruders "[plain_name $inst] in [lindex $zone 0]"
      }
    }
  }
  set bad [concat $bad $intruders]
  list [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
    [format "%d macros, halo %.1f um, %d cells inside a halo%s" [llength $macros] $halo [llength $intruders] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    return [list none 0 0]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[$box yMin] <= [$die yMin]} {
    return [list south $x $y]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $x $y]
  } elseif {[$box xMin] <= [$die xMin]} {
    return [list west $x $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $x $y]
  }
  return [list inside $x $y]
}

# The core clock ports stand at the core OCC, which is north in the base and at a flank in the tall layout
set pin_sides [list \
  south south {sample_* afe_clk} \
  west west {freq_* coil_in_*} \
  east east {coil_out_*} \
  north north {report_* ring_*} \
  core_clk [dict get $layouts $layout core_clock_edges] {core_clk core_rst_n}]

set bterms [$block getBTerms]
foreach {name edges patterns} $pin_sides {
  check "pins $name" {
    set count 0
    set bad {}
    set missing {}
    foreach pattern $patterns {
      set matched 0
      foreach bterm $bterms {
        if {![string match $pattern [$bterm getName]]} {
          continue
        }
        incr matched
        set edge [lindex [pin_edge $bterm] 0]
        if {$edge ni $edges} {
          lappend bad "[$bterm getName] $edge"
        }
      }
      if {$matched == 0} {
        lappend missing $pattern
      }
      incr count $matched
    }
    list [expr {[llength $bad] == 0 && [llength $missing] == 0}] \
      [format "%d of %d ports of %s on the %s edge%s%s" [expr {$count - [llength $bad]}] $count $patterns \
        [join $edges " or "] \
        [expr {[llength $bad] ? ", elsewhere: [shorten $bad]" : ""}] \
        [expr {[llength $missing] ? ", no port matches $missing" : ""}]]
  }
}

# The coil-drive bus crosses the block straight, so every bit leaves at the height where it enters
check "pins coil" {
  set pairs 0
  set bad {}
  foreach bterm $bterms {
    set name [$bterm getName]
    if {![regsub {^coil_in_} $name coil_out_ partner]} {
      continue
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} {
      lappend bad "$partner missing"
      continue
    }
    incr pairs
    set in_y [lindex [pin_edge $bterm] 2]
    set out_y [lindex [pin_edge $other] 2]
    if {abs($in_y - $out_y) > 0.001} {
      lappend bad [format "%s %.3f/%.3f" $name $in_y $out_y]
    }
  }
  list [expr {$pairs > 0 && [llength $bad] == 0}] \
    [format "%d coil_in/coil_out pairs, %d at different heights%s" $pairs [llength $bad] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# MACRO ORIENTATION
# The lower buffers are mirrored so that their pins face the channel between the buffer rows
check macros {
  set expected {
    {^u_buf[01][./]u_mem$} MX buffers
    {^u_buf[23][./]u_mem$} R0 buffers
    {^g_ref\[[0-9]+\][./]u_ref[./]u_mem$} R0 tables
    {^u_store[./]u_mem$} R0 store
    {^u_coef[./]u_mem$} R0 coef
  }
  set counts {buffers 0 tables 0 store 0 coef 0}
  set bad {}
  foreach inst $macros {
    set name [plain_name $inst]
    set known 0
    foreach {pattern orientation group} $expected {
      if {[regexp $pattern $name]} {
        set known 1
        dict incr counts $group
        if {[$inst getOrient] ne $orientation} {
          lappend bad "$name [$inst getOrient] not $orientation"
        }
      }
    }
    if {!$known} {
      lappend bad "$name unexpected"
    }
  }
  set tables [dict get $counts tables]
  if {[dict get $counts buffers] != 4 || [dict get $counts store] != 1 || [dict get $counts coef] != 1 \
      || $tables < 2 || $tables % 2} {
    lappend bad "macro set $counts"
  }
  list [expr {[llength $bad] == 0}] \
    [format "%d macros (%s)%s" [llength $macros] $counts [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# SCAN CHAINS
# Buffers and delay cells that hold repair puts on a scan or clock net are passed through
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a net behind any repeaters and inverters: the kind (pin, port or none), the instance pin
# or port name, and the number of inversions on the way
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
      }
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]} {
      incr inversions
    } elseif {![is_repeater $inst]} {
      return [list pin $driver $inversions]
    }
    set net [[input_pin $inst] getNet]
  }
  return [list none "" $inversions]
}

# Timing repair may split a scan net with inverter pairs, which keeps the link as long as the
# inversions are even
proc source_name {net} {
  lassign [net_source $net] kind object inversions
  switch -- $kind {
    pin { set name "[plain_name [$object getInst]]/[[$object getMTerm] getName]" }
    port { set name $object }
    default { set name none }
  }
  if {$inversions % 2} {
    append name " inverted"
  }
  return $name
}

# Clock domain of a register, from the cell that roots its clock tree
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && ![regexp {^u_occ_} [plain_name $source]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      switch -regexp -- [plain_name $source] {
        {^u_occ_core[./]} { return core }
        {^u_occ_afe[./]} { return afe }
        {^u_ring_clk_mux[./]} { return ring }
      }
      return unknown
    }
    set net [[$source findITerm A] getNet]
  }
  return unknown
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# A first stage is named meta in the synchronizer modules, or samples a register of another domain
proc is_first_stage {inst domain} {
  if {[regexp {(^|[._])meta([\[._$]|$)} [lindex [split [plain_name $inst] /] end]]} {
    return 1
  }
  lassign [net_source [[$inst findITerm D] getNet]] kind object
  if {$kind eq "pin"} {
    set driver [$object getInst]
    if {[[$driver getMaster] findMTerm CLK] ne "NULL" && [clock_domain $driver] ne $domain} {
      return 1
    }
  }
  return 0
}

set chains {}
check "chains file" {
  if {![file exists $chains_file]} {
    error "$chains_file is missing"
  }
  set channel [open $chains_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3 || ![string is integer -strict [lindex $words 0]] \
        || ![dict exists $chain_domains [lindex $words 1]]} {
      close $channel
      error "line $number not understood: [string range $line 0 60]"
    }
    lassign $words index domain
    if {[dict exists $chains $index] && [dict get $chains $index domain] ne $domain} {
      close $channel
      error "line $number gives chain $index a second domain"
    }
    if {![dict exists $chains $index]} {
      dict set chains $index [dict create domain $domain flops {}]
    }
    set flops [dict get $chains $index flops]
    # Either one line per flop with its position, or one line per chain with the flops in order
    if {[llength $words] == 4 && [string is integer -strict [lindex $words 2]]} {
      set position [lindex $words 2]
      if {$position != [llength $flops]} {
        close $channel
        error "line $number gives position $position where [llength $flops] is next"
      }
      lappend flops [lindex $words 3]
    } else {
      lappend flops {*}[lrange $words 2 end]
    }
    dict set chains $index flops $flops
  }
  close $channel
  set summary {}
  foreach domain [dict keys $chain_domains] {
    set count 0
    dict for {index chain} $chains {
      if {[dict get $chain domain] eq $domain} {
        incr count
      }
    }
    lappend summary "$count $domain"
  }
  set bad {}
  for {set index 0} {$index < 19} {incr index} {
    if {![dict exists $chains $index]} {
      lappend bad "chain $index missing"
    }
  }
  dict for {index chain} $chains {
    lassign [dict get $chain_domains [dict get $chain domain]] first last
    if {$index < $first || $index > $last} {
      lappend bad "chain $index is not a [dict get $chain domain] chain"
    }
  }
  list [expr {[dict size $chains] == 19 && [llength $bad] == 0}] \
    [format "%d chains (%s; 16 core, 2 afe, 1 ring expected)%s" [dict size $chains] [join $summary ", "] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

check "chains domains" {
  set bad {}
  set flops 0
  dict for {index chain} $chains {
    foreach name [dict get $chain flops] {
      incr flops
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        lappend bad "$name not in the layout"
      } elseif {![is_scan_flop $inst]} {
        lappend bad "$name is no scan flop"
      } elseif {[set domain [clock_domain $inst]] ne [dict get $chain domain]} {
        lappend bad "$name ($domain) in chain $index"
      }
    }
  }
  list [expr {[dict size $chains] > 0 && [llength $bad] == 0}] \
    [format "%d flops, %d not in the domain of their chain%s" $flops [llength $bad] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# Each link is followed in the netlist: scan_in to the first SCD, every Q to the next SCD,
# and the last Q to scan_out
check "chains links" {
  set bad {}
  set links 0
  dict for {index chain} $chains {
    set expected "scan_in\[$index\]"
    foreach name [dict get $chain flops] {
      set inst [find_inst $name]
      if {$inst eq "NULL" || ![is_scan_flop $inst]} {
        set expected unknown
        continue
      }
      if {[source_name [[$inst findITerm SCD] getNet]] ne $expected} {
        lappend bad "chain $index at $name"
      } else {
        incr links
      }
      set expected "[plain_name $inst]/Q"
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || [source_name [$port getNet]] ne $expected} {
      lappend bad "chain $index at scan_out"
    } else {
      incr links
    }
  }
  list [expr {[dict size $chains] > 0 && [llength $bad] == 0}] \
    [format "%d links as listed, %d broken%s" $links [llength $bad] [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

check "chains coverage" {
  set seen {}
  set bad {}
  dict for {index chain} $chains {
    foreach name [dict get $chain flops] {
      set name [string map {\\ ""} $name]
      if {[dict exists $seen $name]} {
        lappend bad "$name twice"
      }
      dict set seen $name $index
    }
  }
  # Spare flops are scan cells, but must stay out of the chains, except those that an ECO put
  # into service (CHAIN_SPARES), which must be in them
  set chain_spares [expr {[info exists ::env(CHAIN_SPARES)] ? $::env(CHAIN_SPARES) : {}}]
  foreach name $chain_spares {
    if {![dict exists $seen $name]} {
      lappend bad "spare $name in no chain"
    }
  }
  set scan_flops 0
  set spare_flops 0
  foreach inst $cells {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[string match spare_* [plain_name $inst]] && [plain_name $inst] ni $chain_spares} {
      incr spare_flops
      if {[dict exists $seen [plain_name $inst]]} {
        lappend bad "spare [plain_name $inst] in chain [dict get $seen [plain_name $inst]]"
      }
      continue
    }
    incr scan_flops
    if {![dict exists $seen [plain_name $inst]]} {
      lappend bad "[plain_name $inst] in no chain"
    }
  }
  list [expr {$scan_flops > 0 && [llength $bad] == 0}] \
    [format "%d scan flops in the layout, %d listed, %d spare flops outside the chains%s, %d faults%s" $scan_flops \
      [dict size $seen] $spare_flops [expr {[llength $chain_spares] ? " and [join $chain_spares {, }] in them" : ""}] \
      [llength $bad] [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

check "chains ends" {
  set bad {}
  dict for {index chain} $chains {
    set inst [find_inst [lindex [dict get $chain flops] end]]
    if {$inst eq "NULL"} {
      lappend bad "chain $index ends on an unknown flop"
    } elseif {[is_first_stage $inst [dict get $chain domain]]} {
      lappend bad "chain $index ends on [plain_name $inst]"
    }
  }
  list [expr {[dict size $chains] > 0 && [llength $bad] == 0}] \
    [format "%d chains end on a synchronizer first stage%s" [llength $bad] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

set levels {}
foreach layer [$tech getLayers] {
  dict set levels [$layer getName] [$layer getRoutingLevel]
}

proc layer_level {name} {
  global levels
  if {![dict exists $levels $name]} {
    error "unknown layer $name"
  }
  return [dict get $levels $name]
}

check "layers settings" {
  set settings 0
  set bad {}
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
      foreach option {-signal -clock} {
        set position [lsearch -exact $line $option]
        if {$position < 0} {
          continue
        }
        set range [lindex $line [expr {$position + 1}]]
        incr settings
        set top [lindex [split $range -] end]
        if {[layer_level $top] > $top_level} {
          lappend bad "[file tail $script]: $option $range"
        }
      }
    }
    foreach {match top} [regexp -all -inline {\-top_routing_layer\s+(\S+)} $text] {
      incr settings
      if {[layer_level $top] > $top_level} {
        lappend bad "[file tail $script]: -top_routing_layer $top"
      }
    }
  }
  list [expr {$settings > 0 && [llength $bad] == 0}] \
    [format "%d routing layer settings in %s, %d above %s%s" $settings $flow_dir [llength $bad] $top_signal_layer \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

# The DEF is read as text, since the database gives no plain list of the layers of a routed wire.
# Vias count with their highest layer, from the technology and from the DEF's own via section.
check "layers wires" {
  set via_levels {}
  foreach via [$tech getVias] {
    set level 0
    foreach box [$via getBoxes] {
      set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
    }
    dict set via_levels [$via getName] $level
  }
  set top_metal2_level [layer_level TopMetal2]
  set channel [open $def_file]
  set section ""
  set number 0
  set wires 0
  set via ""
  set high {}
  set top_metal2 {}
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^([A-Z]+)\s} $line -> name]} {
      set section $name
      continue
    } elseif {[regexp {^END\s} $line]} {
      set section ""
      continue
    }
    switch -- $section {
      VIAS {
        regexp {^\s*-\s+(\S+)} $line -> via
        foreach word [regexp -all -inline {\S+} $line] {
          if {[dict exists $levels $word]} {
            set level [expr {[dict exists $via_levels $via] ? [dict get $via_levels $via] : 0}]
            dict set via_levels $via [expr {max($level, [dict get $levels $word])}]
          }
        }
      }
      NETS - SPECIALNETS - PINS - BLOCKAGES - FILLS {
        set found {}
        foreach {match layer} [regexp -all -inline {\m(?:ROUTED|FIXED|COVER|NEW|LAYER|RECT|POLYGON)\s+([A-Za-z]\S*)} $line] {
          if {[dict exists $levels $layer]} {
            lappend found [list $layer [dict get $levels $layer]]
          }
        }
        foreach {match name} [regexp -all -inline {\)\s+([A-Za-z]\S*)} $line] {
          if {[dict exists $via_levels $name]} {
            lappend found [list $name [dict get $via_levels $name]]
          }
        }
        if {[regexp {\mTopVia2\M} $line]} {
          lappend found [list TopVia2 $top_metal2_level]
        }
        foreach entry $found {
          lassign $entry name level
          if {$level >= $top_metal2_level} {
            lappend top_metal2 "line $number $name"
          }
          if {$section eq "NETS"} {
            incr wires
            if {$level > $top_level} {
              lappend high "line $number $name"
            }
          }
        }
      }
    }
  }
  close $channel
  set pins_high {}
  foreach bterm $bterms {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend pins_high [$bterm getName]
        }
      }
    }
  }
  set bad [concat $high $pins_high $top_metal2]
  list [expr {[llength $bad] == 0}] \
    [format "%d signal wires and vias, %d above %s, %d signal pins above it, %d TopMetal2 shapes%s" $wires \
      [llength $high] $top_signal_layer [llength $pins_high] [llength $top_metal2] \
      [expr {[llength $bad] ? ": [shorten $bad]" : ""}]]
}

puts [format "%s: %d failed" [file tail $def_file] $failures]
exit [expr {$failures > 0}]

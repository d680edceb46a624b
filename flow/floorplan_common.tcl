set_thread_count 8

set top $::env(TOP)
set layout_dir $::env(LAYOUT_DIR)
set kit $::env(KIT_REF)

# DESIGN
# The platform's technology LEF, which sign-off reads too, differs from the
# kit's in its TopMetal via rules and TopMetal1 pitch
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $top
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan, the clock trees, hold and timing repair add about a quarter to the synthesized cells. Release 1.0
# grew by a fifth; the gated trees and the spare cells of 1.1 add more, and its first gated layout ended at
# 1.25 times the synthesized area.
set growth 1.27

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core is release 1.1's, sized then from its synthesized cells grown by 1.27 and the twelve macros at
# 62% and 1.3 : 1: 4,742 sites by 464 rows (2,276.16 x 1,753.92 um). Every later release keeps it, so that
# the macro's outline and pins stay those that chip integration placed, and a larger netlist fills it more.
# The tall derivative transposes it.
set base_core_width [expr {4742 * $site_width}]
set base_core_height [expr {464 * $row_height}]

# DIE AND CORE
# The margin carries the port pins and their first jog onto a free track, clear of the followpins and
# of the macros that sit flush with the core edge. Four rows (15.12 um) and 32 sites (15.36 um) keep
# the core on the site grid and both the Metal3 (0.42 um) and Metal4 (0.48 um) tracks in step with it.
proc make_outline {width height} {
  global site_width row_height margin_x margin_y core_llx core_lly core_urx core_ury die_width die_height
  global core_width core_height cell_area growth macro_area
  set core_width $width
  set core_height $height
  set margin_x [expr {32 * $site_width}]
  set margin_y [expr {4 * $row_height}]
  set core_llx $margin_x
  set core_lly $margin_y
  set core_urx [expr {$core_llx + $core_width}]
  set core_ury [expr {$core_lly + $core_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]

  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

  # The LEF gives each layer one pitch in both directions, which leaves the
  # crossing tracks off the cells' pin grid. Every signal layer gets the site
  # width (0.48 um) in x and a ninth of the row (0.42 um) in y instead.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1

  puts [format "floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
    $cell_area $growth $macro_area $core_width $core_height \
    [expr {100.0 * ($growth * $cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
}

# MACROS
# Instances are found by master and by name, so that the separator of the flattened netlist does not matter
proc find_macros {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $name_pattern $name -> index]} {
      if {$index eq ""} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set buffers [find_macros $block RM_IHPSG13_2P_512x32_* {^u_buf([0-9]+)[./]u_mem$}]
set tables [find_macros $block RM_IHPSG13_1P_64x64_* {^g_ref\[([0-9]+)\][./]u_ref[./]u_mem$}]
set store [find_macros $block RM_IHPSG13_1P_256x32_* {^u_store[./]u_mem()$}]
set coef [find_macros $block RM_IHPSG13_1P_256x64_* {^u_coef[./]u_mem()$}]
if {[llength $buffers] != 4 || [llength $store] != 1 || [llength $coef] != 1 || [llength $tables] % 2} {
  error "floorplan: unexpected macro set ([llength $buffers] buffers, [llength $tables] tables)"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
lassign [macro_size [lindex $tables 0]] table_width table_height
lassign [macro_size [lindex $store 0]] store_width store_height
lassign [macro_size [lindex $coef 0]] coef_width coef_height

# PINS
# Vertical edges carry their ports on Metal3 and horizontal edges on Metal4, both in the preferred
# direction of the layer, so that no port needs a via at the edge
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# A pin 0.2 um wide and 0.72 um deep meets the 0.144 um2 area rule of both layers. Runs start on a
# track of their layer, and their pitch is a whole number of tracks.
proc place_run {names edge start pitch} {
  global die_width die_height
  if {$edge in {south north}} {
    set layer Metal4
    set size {0.2 0.72}
    set position [snap_down $start 0.48]
  } else {
    set layer Metal3
    set size {0.72 0.2}
    set position [snap_down $start 0.42]
  }
  foreach name $names {
    switch $edge {
      south { set location [list $position 0.36] }
      north { set location [list $position [expr {$die_height - 0.36}]] }
      west { set location [list 0.36 $position] }
      east { set location [list [expr {$die_width - 0.36}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

# CLOCK CONTROLLERS
proc fence {block name pattern x y} {
  set dbu [$block getDbUnitsPerMicron]
  set half 15.0
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "floorplan: no cells match $pattern"
  }
}

# PIN ORDER
proc write_pin_order {file_name} {
  global die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unplaced {}
  set rows {}
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
      }
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    if {[$box yMin] == 0} {
      set edge south
      set along $x
    } elseif {[$box yMax] == round($die_height * $dbu)} {
      set edge north
      set along $x
    } elseif {[$box xMin] == 0} {
      set edge west
      set along $y
    } else {
      set edge east
      set along $y
    }
    lappend rows [list $edge $along [[$box getTechLayer] getName] $x $y [$bterm getName]]
  }
  if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
  }

  set pin_file [open $file_name w]
  puts $pin_file [format "%-6s %5s %-7s %10s %10s  %s" edge order layer x_um y_um port]
  foreach edge {south west north east} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along layer x y name
      puts $pin_file [format "%-6s %5d %-7s %10.3f %10.3f  %s" $edge $order $layer $x $y $name]
      incr order
    }
  }
  close $pin_file
}

# REPORT
proc report_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts [format "macro %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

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
set utilization 0.62
set aspect 1.3
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_width [snap_up [expr {sqrt($aspect * $core_area)}] $site_width]
set core_height [snap_up [expr {$core_width / $aspect}] $row_height]

# DIE AND CORE
# The margin carries the port pins and their first jog onto a free track, clear of the followpins and
# of the macros that sit flush with the core edge. Four rows (15.12 um) and 32 sites (15.36 um) keep
# the core on the site grid and both the Metal3 (0.42 um) and Metal4 (0.48 um) tracks in step with it.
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

puts [format "floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $growth $macro_area $core_width $core_height $die_width $die_height]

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

# Buffers: side 0 (u_buf0, u_buf1) is the lower pair, flipped so that its pins face up into the channel
set corridor 60.0
set buffer_channel 100.0
set center_x [expr {($core_llx + $core_urx) / 2.0}]
set buffer_west_x [expr {$core_llx + [snap_down [expr {$center_x - $corridor / 2 - $buffer_width - $core_llx}] $site_width]}]
set buffer_east_x [expr {$core_llx + [snap_up [expr {$center_x + $corridor / 2 - $core_llx}] $site_width]}]
set buffer_upper_y [expr {$core_lly + [snap_up [expr {$buffer_height + $buffer_channel}] $row_height]}]
set buffer_top [expr {$buffer_upper_y + $buffer_height}]
if {$buffer_west_x < $core_llx} {
  error "floorplan: the buffer block is wider than the core"
}

put_macro [lindex $buffers 0] $buffer_west_x $core_lly MX
put_macro [lindex $buffers 1] $buffer_east_x $core_lly MX
put_macro [lindex $buffers 2] $buffer_west_x $buffer_upper_y R0
put_macro [lindex $buffers 3] $buffer_east_x $buffer_upper_y R0

# North band: store at the north-west corner, coefficients at the north-east corner
set north_y [expr {$core_lly + [snap_down [expr {$core_height - $store_height}] $row_height]}]
set coef_x [expr {$core_llx + [snap_down [expr {$core_width - $coef_width}] $site_width]}]
put_macro [lindex $store 0] $core_llx $north_y R0
put_macro [lindex $coef 0] $coef_x $north_y R0

# Port bands on the flanks, from the north down: coil-drive bus, then frequency words.
# Ports on Metal3 sit three tracks apart; the band's top leaves the north macros a channel of 60 um.
set flank_pitch 1.26
set north_channel 60.0
set coil_top [expr {$north_y - $north_channel}]
set coil_bottom [expr {$coil_top - [llength [get_ports coil_in_*]] * $flank_pitch}]
set freq_top [expr {$coil_bottom - 10.0}]
set freq_bottom [expr {$freq_top - [llength [get_ports freq_*]] * $flank_pitch}]

# Table stacks: each table has a channel below it for its edge registers, and the stacks sit midway
# between the buffer block and the frequency ports. A channel holds the table's 64 edge registers (two
# rows of 16.8 um flops along 784 um) and its write-side hold cells, and the nets of all its pins leave
# through the inner mouth. At 50 um the global router overflowed at the mouths by about a third.
set table_channel 80.0
set stack_tables [expr {[llength $tables] / 2}]
set table_step [snap_up [expr {$table_height + $table_channel}] $row_height]
set stack_height [expr {$stack_tables * $table_step}]
set stack_room [expr {$freq_bottom - 10.0 - $buffer_top}]
if {$stack_room < $stack_height + 2 * $table_channel} {
  error "floorplan: no room for the table stacks ($stack_room um for $stack_height um)"
}
set stack_y [expr {$core_lly + [snap_down [expr {$buffer_top + ($stack_room - $stack_height) / 2 - $core_lly}] $row_height]}]
set table_east_x [expr {$core_llx + [snap_down [expr {$core_width - $table_width}] $site_width]}]
set table_rows [snap_up $table_height $row_height]
for {set index 0} {$index < $stack_tables} {incr index} {
  set y [expr {$stack_y + ($index + 1) * $table_step - $table_rows}]
  put_macro [lindex $tables $index] $core_llx $y R0
  put_macro [lindex $tables [expr {$stack_tables + $index}]] $table_east_x $y R0
}

# HALOS AND BLOCKAGES
# Rows stop 6 um short of every macro, which leaves the pins room to escape on Metal2 and Metal3
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# The channels stay open, because the edge registers and the hold cells of the macro inputs belong
# there. Only the corridor between the upper buffers, the mouth through which the sample bus leaves
# for the mixer, is kept clear of cells until legalization.
set corridor_box [list [expr {$buffer_west_x + $buffer_width}] $buffer_upper_y $buffer_east_x $buffer_top]
create_blockage -region $corridor_box -soft

# The table channels are kept clear of other logic until legalization too. Every net of a table's pins
# leaves through the channel's inner mouth, and an estimator pipeline placed in the west channels took
# the horizontal tracks there, so that global routing overflowed by two tracks along the mouths. The
# edge registers are fixed before global placement and the hold cells come after it, so both still
# sit in the channels.
foreach table $tables {
  set box [$table getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set channel_box [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $table_channel + $halo}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu - $halo}]]
  create_blockage -region $channel_box -soft
}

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

set edge_pitch 1.92

# South: samples and their clock in the corridor between the lower buffers
set afe_ports [concat {sample_valid sample_first sample_last} [port_bits $block sample_data*] {afe_clk afe_rst_n}]
set afe_start [expr {$center_x - (([llength $afe_ports] - 1) * $edge_pitch) / 2}]
place_run $afe_ports south $afe_start $edge_pitch

# South, either side of the buffer block: scan inputs and test controls west, scan outputs east.
# No other port uses these stretches, and the chains run only on the tester, so their wires may be long.
set test_ports [concat {scan_clk scan_en test_mode test_occ_core test_occ_afe} [port_bits $block scan_in*]]
set test_start [expr {($core_llx + $buffer_west_x) / 2 - ([llength $test_ports] * $edge_pitch) / 2}]
place_run $test_ports south $test_start $edge_pitch
set scan_out_ports [port_bits $block scan_out*]
set scan_out_start [expr {($buffer_east_x + $buffer_width + $core_urx) / 2 - ([llength $scan_out_ports] * $edge_pitch) / 2}]
place_run $scan_out_ports south $scan_out_start $edge_pitch

# West and east: the coil-drive bus leaves at the height where it enters, bit for bit
set coil_in_ports [concat [port_bits $block coil_in_data*] coil_in_valid]
set coil_out_ports [concat [port_bits $block coil_out_data*] coil_out_valid]
place_run $coil_in_ports west [expr {$coil_bottom + $flank_pitch / 2}] $flank_pitch
place_run $coil_out_ports east [expr {$coil_bottom + $flank_pitch / 2}] $flank_pitch

set freq_ports [concat [port_bits $block freq_word*] [port_bits $block freq_pen*] freq_valid]
place_run $freq_ports west [expr {$freq_bottom + $flank_pitch / 2}] $flank_pitch

# North: core_clk above the core OCC, which is expected at the centroid of the free rows, since the
# core sinks fill them about evenly. Reports lie west of it and the ring east.
set row_length 0.0
set moment_x 0.0
set moment_y 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set row_length [expr {$row_length + $length}]
  set moment_x [expr {$moment_x + $length * ([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set moment_y [expr {$moment_y + $length * ([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}
set occ_x [snap_down [expr {$moment_x / $row_length}] 0.48]
set occ_y [expr {$moment_y / $row_length}]
place_run {core_clk} north $occ_x $edge_pitch
place_run {core_rst_n} north [expr {$occ_x + 2 * $edge_pitch}] $edge_pitch

set report_ports [concat report_valid report_ready [port_bits $block report_data*]]
place_run $report_ports north [expr {$occ_x - (2 + [llength $report_ports]) * $edge_pitch}] $edge_pitch

set ring_ports [concat {ring_clk ring_rst_n ring_in_frame} [port_bits $block ring_in_data*] \
  ring_out_frame [port_bits $block ring_out_data*]]
place_run $ring_ports north [expr {$occ_x + 6 * $edge_pitch}] $edge_pitch

# CLOCK CONTROLLERS
# The placer ignores clock nets, so the OCCs would follow their test controls to the south-west.
# Each is held in a small region instead: the core OCC at the centroid above, under core_clk, and
# the afe OCC in the buffer channel next to afe_clk.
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

fence $block occ_core {u_occ_core[./]*} $occ_x $occ_y
fence $block occ_afe {u_occ_afe[./]*} $center_x [expr {$core_lly + ($buffer_height + $buffer_upper_y - $core_lly) / 2}]

# PIN ORDER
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

set pin_file [open $layout_dir/pin_order.txt w]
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

# REPORT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts [format "floorplan: core OCC expected at %.2f, %.2f um" $occ_x $occ_y]

write_db $layout_dir/floorplan.odb

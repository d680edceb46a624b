source flow/floorplan_common.tcl

# OUTLINE
make_outline $base_core_width $base_core_height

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
fence $block occ_core {u_occ_core[./]*} $occ_x $occ_y
fence $block occ_afe {u_occ_afe[./]*} $center_x [expr {$core_lly + ($buffer_height + $buffer_upper_y - $core_lly) / 2}]

write_pin_order $layout_dir/pin_order.txt
report_macros
puts [format "floorplan: core OCC expected at %.2f, %.2f um" $occ_x $occ_y]

write_db $layout_dir/floorplan.odb

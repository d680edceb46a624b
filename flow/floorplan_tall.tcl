source flow/floorplan_common.tcl

# OUTLINE
# The base outline turned on its side: the base core's height becomes the width, and its width the
# height, on the nearest whole row
make_outline $base_core_height [expr {round($base_core_width / $row_height) * $row_height}]
set center_x [expr {($core_llx + $core_urx) / 2.0}]
set center_y [expr {($core_lly + $core_ury) / 2.0}]

# Buffers: the 2 x 2 block of the base at the south centre, lower pair flipped so that all four pin
# edges face the shared channel
set corridor 60.0
set buffer_channel 100.0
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

# North corners: store west, coefficients east
set north_y [expr {$core_lly + [snap_down [expr {$core_height - $store_height}] $row_height]}]
set coef_x [expr {$core_llx + [snap_down [expr {$core_width - $coef_width}] $site_width]}]
put_macro [lindex $store 0] $core_llx $north_y R0
put_macro [lindex $coef 0] $coef_x $north_y R0

# Port bands on the flanks under the north macros, as in the base: coil-drive bus, then frequency words
set flank_pitch 1.26
set north_channel 60.0
set coil_top [expr {$north_y - $north_channel}]
set coil_bottom [expr {$coil_top - [llength [get_ports coil_in_*]] * $flank_pitch}]
set freq_top [expr {$coil_bottom - 10.0}]
set freq_bottom [expr {$freq_top - [llength [get_ports freq_*]] * $flank_pitch}]

# TABLE STACKS
# Tables R0 over their 80 um channels as in the base. u_ref0 to u_ref2 (pens 0 to 3) stand at the west
# edge, 40 um above the buffer block, and u_ref3 to u_ref5 (pens 4 to 7) at the east edge above the
# mixer field. Each stack's lanes sit on its inner side. Between the stacks a 185 um lane runs the whole
# height, so the clock and the sample bus reach the north without going round a macro. One centre
# column for both stacks gave the lanes room, but every tree branch to the north and south centre had
# to go round the column, and core insertion came out at 3.12 ns.
set table_channel 80.0
set stack_gap 40.0
set stack_tables [expr {[llength $tables] / 2}]
set table_step [snap_up [expr {$table_height + $table_channel}] $row_height]
set stack_height [expr {$stack_tables * $table_step}]
set table_rows [snap_up $table_height $row_height]
set table_east_x [expr {$core_llx + [snap_down [expr {$core_width - $table_width}] $site_width]}]
set flank_width [expr {$core_width - $table_width}]
set lower_y [expr {$core_lly + [snap_up [expr {$buffer_top + $stack_gap - $core_lly}] $row_height]}]
set lower_top [expr {$lower_y + $stack_height}]

# The mixer field lies between the stacks at full width, and the inner sides of the stacks hold lanes
# and reference generator too. North of the east stack sit the estimator, the tracker and report FIFO,
# the register file, the ring node and the coil-drive stages. Placed cell areas of the 1.3 layout in um2:
set field_area [expr {700000.0 + 120000.0}]
set north_area [expr {360000.0 + 190000.0 + 90000.0}]

# The field's height gives both parts the same density. The north part is the full width from the
# east stack to the north macros, with the gap between those macros.
set north_gap [expr {($coef_x - ($core_llx + $store_width)) * $store_height}]
set flanks [expr {2 * $flank_width * $stack_height}]
set north_span [expr {$north_y - $lower_top - $stack_height}]
set field_height [expr {($field_area * ($north_span * $core_width + $north_gap) - $north_area * $flanks) /
  (($field_area + $north_area) * $core_width)}]
set field_height [snap_down $field_height $row_height]
set upper_y [expr {$lower_top + $field_height}]
set upper_top [expr {$upper_y + $stack_height}]
if {$field_height < 2 * $table_channel || $upper_top > $freq_bottom - 10.0} {
  error "floorplan: no room for the mixer field ($field_height um) or the east stack (top $upper_top um)"
}
puts [format "floorplan: field %.1f um high, densities field %.2f, north %.2f" $field_height \
  [expr {$field_area / ($flanks + $field_height * $core_width)}] \
  [expr {$north_area / (($north_y - $upper_top) * $core_width + $north_gap)}]]

for {set index 0} {$index < $stack_tables} {incr index} {
  set offset [expr {($index + 1) * $table_step - $table_rows}]
  put_macro [lindex $tables $index] $core_llx [expr {$lower_y + $offset}] R0
  put_macro [lindex $tables [expr {$stack_tables + $index}]] $table_east_x [expr {$upper_y + $offset}] R0
}

# HALOS AND BLOCKAGES
# As in the base: rows stop 6 um short of every macro, and the corridor between the upper buffers and the
# table channels are kept clear of other logic until legalization
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

set corridor_box [list [expr {$buffer_west_x + $buffer_width}] $buffer_upper_y $buffer_east_x $buffer_top]
create_blockage -region $corridor_box -soft

foreach table $tables {
  set box [$table getBBox]
  set channel_box [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $table_channel + $halo}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu - $halo}]]
  create_blockage -region $channel_box -soft
}

# PINS
set edge_pitch 1.92

# South: samples and afe_clk in the corridor between the lower buffers, test ports either side of the block
set afe_ports [concat {sample_valid sample_first sample_last} [port_bits $block sample_data*] {afe_clk afe_rst_n}]
set afe_start [expr {$center_x - (([llength $afe_ports] - 1) * $edge_pitch) / 2}]
place_run $afe_ports south $afe_start $edge_pitch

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

# West: core_clk at the height of the core OCC, which stands at the centre of the mixer field, and
# core_rst_n just above it
set occ_x [snap_down $center_x 0.48]
set occ_y [expr {$lower_top + $field_height / 2}]
place_run {core_clk} west $occ_y $flank_pitch
place_run {core_rst_n} west [expr {$occ_y + 2 * $flank_pitch}] $flank_pitch

# North: reports and the ring between the north macros, reports west of the gap's middle and the ring east
set gap_middle [snap_down [expr {($core_llx + $store_width + $coef_x) / 2}] 0.48]
set report_ports [concat report_valid report_ready [port_bits $block report_data*]]
place_run $report_ports north [expr {$gap_middle - (2 + [llength $report_ports]) * $edge_pitch}] $edge_pitch

set ring_ports [concat {ring_clk ring_rst_n ring_in_frame} [port_bits $block ring_in_data*] \
  ring_out_frame [port_bits $block ring_out_data*]]
place_run $ring_ports north [expr {$gap_middle + 2 * $edge_pitch}] $edge_pitch

# CLOCK CONTROLLERS
# Each OCC is held in a small region, because the placer ignores clock nets: the core OCC at the field's
# centre, level with core_clk, and the afe OCC in the buffer channel next to afe_clk
fence $block occ_core {u_occ_core[./]*} $occ_x $occ_y
fence $block occ_afe {u_occ_afe[./]*} $center_x [expr {$core_lly + ($buffer_height + $buffer_upper_y - $core_lly) / 2}]

write_pin_order $layout_dir/pin_order.txt
report_macros
puts [format "floorplan: core OCC at %.2f, %.2f um" $occ_x $occ_y]

write_db $layout_dir/floorplan.odb

set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/floorplan.odb

# SCAN FLOPS
# The flops are swapped before the grid exists, because the swap adds instances that need its rails
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

# SUPPLY NETS
# The SRAMs bring their periphery (VDD!) and array (VDDARRAY!) supplies apart, and both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# At about 60 mW the block draws 50 mA from 1.2 V, and each rail may lose 3% (36 mV). On the planned
# core of 2,444 x 1,880 um:
# - A TopMetal1 strap (0.021 ohm/sq) 4 um wide and 1,880 um long has 9.9 ohm. With one VDD and one
#   VSS strap every 100 um, each strap carries 50 mA x 100/2,444 = 2.0 mA. Fed from one end only it
#   drops 2.0 mA x 9.9 ohm / 2 = 9.9 mV (0.8%), and a quarter of that when fed from both ends.
# - A Metal1 rail (0.44 um, 0.31 ohm/um) serves 3.78 um of cells, 54 nA/um at 50 mA over 3.5 mm2 of
#   free core. Halfway between two straps of its net it drops 54 nA/um x 0.31 ohm/um x (100 um)^2 / 8,
#   about 21 uV.
# - Each Metal1 to TopMetal1 stack has four cut levels of 20 ohm and TopVia1 of 4 ohm, about 42 ohm
#   with two cuts a level, and carries 100 um of rail (5.4 uA), so 0.23 mV.
# Even a mixer at five times the mean density stays near 11 mV in all (0.9%). The pitch is therefore set
# by routing, since each rail crossing costs a stack that blocks Metal2 to Metal5, and not by the drop.
# A pair of straps 14 um wide sits on the core's centre line, so that the corridors between the
# buffers, whose rows no other strap crosses, get both nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]

set strap_width 4.0
set strap_spacing 6.0
set strap_pitch 100.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($core_width / 2 - $pair_width / 2, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.005) * 0.005}]

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the Metal4 supply pins of every SRAM and meet the TopMetal1 straps above it.
# At 20 um the lowest table (64.36 um) still gets three straps of each net. Even at 5 mA into one
# SRAM, a 100 um stretch of a 2 um strap (0.103 ohm/sq, 5.2 ohm) carries under 0.2 mA, which costs
# well under 1 mV and stays far below the 2 mA/um current limit of the layer.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/pdn_$net.rpt
}

write_db $layout_dir/pdn.odb

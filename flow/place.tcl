set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)
set kit $::env(KIT_REF)

# DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $layout_dir/pdn.odb
read_sdc $::env(FUNC_SDC)

# Wire estimates come from the kit's own layer values: data on Metal3, clocks on Metal5
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal Metal1-Metal5

set_dont_use {
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# EDGE REGISTERS
# Each register that a macro output drives directly is set just outside the
# macro, in front of its pin, and held there through global placement. Left
# to the placer, some follow their loads across the die and the read path
# then pays a long wire after the macro's slow output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr {round(6.0 * $dbu)}]
set edge_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" ||
          ![string match sg13g2_*df* [[$register getMaster] getName]]} {
        continue
      }
      if {[$pin_box yMin] < $macro_middle} {
        set y [expr {[$macro_box yMin] - $clearance - $row_height}]
      } else {
        set y [expr {[$macro_box yMax] + $clearance}]
      }
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus FIRM
      lappend edge_registers $register
    }
  }
}
puts "place: [llength $edge_registers] edge registers set at their macro pins"

# GLOBAL PLACEMENT
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.6}]
# The placer judges routability with the router's own capacities, which the
# route stage sets alike
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0.1
global_placement -timing_driven -routability_driven -density $density
foreach register $edge_registers {
  $register setPlacementStatus PLACED
}

# SPARE CELLS
# Spares are set once the logic has its place, so that they spread over each domain's region
source flow/spare_cells.tcl

# SCAN CHAINS
# Chains are stitched here, by the location of each flop, before the cells are legalized.
# The spare flops stay out of them.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose -report_file_name $layout_dir/place_check.rpt

# The cells' rails now join the grid, so every supply pin is checked as well as the shapes
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/place_$net.rpt
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $layout_dir/place_timing.rpt
set summary $layout_dir/place_summary.rpt
report_worst_slack -max > $summary
report_wns >> $summary
report_tns >> $summary
report_design_area >> $summary
report_checks -path_delay max -group_path_count 1 -format end >> $summary
set channel [open $summary]
puts [read $channel]
close $channel

write_db $layout_dir/place.odb
write_def $layout_dir/place.def

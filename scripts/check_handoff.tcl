set kit $::env(KIT_REF)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set macro_name $::env(MACRO_NAME)
set handoff_dir $::env(HANDOFF_DIR)
file delete $report_file

if {$view ni {block model} || $mode ni {func shift capture}} {
  error "CHECK_VIEW must be block or model and CHECK_MODE func, shift or capture"
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# PORT GROUPS
proc chain_names {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_${direction}\\\[$chain\\\]"
  }
  return $names
}
set groups [list \
  resets in {core_rst_n afe_rst_n ring_rst_n} \
  test_controls in {test_mode scan_en test_occ_core test_occ_afe} \
  sample in {sample_valid sample_first sample_last sample_data*} \
  coil_in in {coil_in_valid coil_in_data*} \
  report_ready in {report_ready} \
  ring_in in {ring_in_frame ring_in_data*} \
  scan_in_core in [chain_names in 0 15] \
  scan_in_afe in [chain_names in 16 17] \
  scan_in_ring in [chain_names in 18 18] \
  freq out {freq_valid freq_pen* freq_word*} \
  coil_out out {coil_out_valid coil_out_data*} \
  report_out out {report_valid report_data*} \
  ring_out out {ring_out_frame ring_out_data*} \
  scan_out_core out [chain_names out 0 15] \
  scan_out_afe out [chain_names out 16 17] \
  scan_out_ring out [chain_names out 18 18]]

if {$view eq "block"} {
  # ROUTED LAYOUT
  # The block's own timing with the corner's extraction and the mode's constraints as sign-off reads them
  read_db $::env(CHECK_ODB)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1

  # The hand-off's copy of the constraints, read from its folder as a top would, since the files source
  # each other by relative path
  set project_dir [pwd]
  cd $handoff_dir
  read_sdc constraints/$mode.sdc
  cd $project_dir
} else {
  # TOP
  # Every block port is a top port of the same name, and the block is placed as a macro in a ring of
  # 100 um. The clocks are ideal at the top ports.
  set work_dir $::env(CHECK_WORK)
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $handoff_dir/$macro_name.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $handoff_dir/${macro_name}_${mode}_$corner.lib

  set master [[ord::get_db] findMaster $macro_name]
  if {$master eq "NULL"} {
    error "the hand-off LEF has no macro $macro_name"
  }
  set widths {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$bit + 1}]
    }
  }
  set names [lsort [dict keys $widths]]

  set verilog $work_dir/top_${mode}_$corner.v
  set channel [open $verilog w]
  puts $channel "module handoff_top ("
  puts $channel [join [lmap name $names {format "  %s" $name}] ",\n"]
  puts $channel ");"
  foreach name $names {
    set width [dict get $widths $name]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel [format "  %s %s%s;" [dict get $directions $name] $range $name]
  }
  puts $channel "  $macro_name u_block ("
  puts $channel [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $verilog
  link_design handoff_top

  # FLOORPLAN
  set width [expr {[ord::dbu_to_microns [$master getWidth]] + 200}]
  set height [expr {[ord::dbu_to_microns [$master getHeight]] + 200}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 10 10 [expr {$width - 10}] \
    [expr {$height - 10}]] -site CoreSite
  set block_inst [[ord::get_db_block] findInst u_block]
  $block_inst setOrigin [ord::microns_to_dbu 100] [ord::microns_to_dbu 100]
  $block_inst setPlacementStatus FIRM
  write_def $work_dir/top_${mode}_$corner.def

  # CONSTRAINTS
  # Latencies of the neighbors' clocks, from the hand-off's table of the block's clock arrivals
  set ::top_mode $mode
  set ::block_arrivals {}
  set channel [open $handoff_dir/${macro_name}_clocks.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 8 && [lindex $line 0] eq $mode && [lindex $line 1] eq $corner} {
      # Spare cells sit at the top of the netlist, every functional register inside a unit
      if {![regexp {^u_\w+\.} [lindex $line 7]]} {
        error "the reference of [lindex $line 2] in ${macro_name}_clocks.txt is no register of a unit:\
          [lindex $line 7]"
      }
      dict set ::block_arrivals [lindex $line 2] [lrange $line 5 6]
    }
  }
  close $channel
  if {[dict size $::block_arrivals] == 0} {
    error "${macro_name}_clocks.txt has no arrivals for $mode at $corner"
  }

  # The top's core period is the one that the block's model constraints give
  set channel [open $handoff_dir/${macro_name}_${mode}_model.sdc]
  set model_constraints [read $channel]
  close $channel
  if {![regexp -line {^\s*create_clock\s+-name\s+core_clk\s+-period\s+(\S+)} $model_constraints -> ::core_period]
      || ![string is double -strict $::core_period]} {
    error "${macro_name}_${mode}_model.sdc gives no core_clk period as a number"
  }
  read_sdc scripts/handoff_top.sdc
}

# WORST SLACK BY PORT
# Each port's worst path with its clock reconvergence credit, which the path API gives in seconds. The
# expanded reports beside the table show the same credit as the line "clock reconvergence pessimism".
proc worst_path {direction port delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set path_file [file rootname $report_file].paths
file delete $path_file
set lines {}
foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "group $name matches no port"
  }
  set by_name {}
  foreach port $ports {
    dict set by_name [get_full_name $port] $port
  }
  foreach port_name [lsort -dictionary [dict keys $by_name]] {
    set port [dict get $by_name $port_name]
    set figures {}
    foreach delay {max min} {
      set path [worst_path $direction $port $delay]
      if {$path eq ""} {
        lappend figures none none
        continue
      }
      # The API signs a hold credit negative, as it moves the required time earlier. Both checks are
      # written as the slack that the credit adds.
      set crpr [$path check_crpr]
      set credit [expr {1e9 * ($delay eq "max" ? $crpr : 0.0 - $crpr)}]
      lappend figures [format %.3f [get_property $path slack]] [format %.3f $credit]
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      sta::redirect_file_append_begin $path_file
      report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 3
      sta::redirect_file_end
    }
    lappend lines [format "%-6s %-8s %-5s %-14s %-18s %8s %8s %8s %8s" $view $mode $corner $name $port_name {*}$figures]
  }
}

set channel [open $report_file w]
puts $channel [format "%-6s %-8s %-5s %-14s %-18s %8s %8s %8s %8s" view mode corner group port setup \
  setup_credit hold hold_credit]
puts $channel [join $lines \n]
close $channel
puts "[llength $lines] ports of [expr {[llength $groups] / 3}] groups written to $report_file"

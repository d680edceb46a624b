set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set top $::env(TOP)
set macro_name $::env(MACRO_NAME)
set step $::env(HANDOFF_STEP)
set kit $::env(KIT_REF)
set modes {func shift capture}

# Sign-off scales the extracted capacitance by corner, and the views follow it
set cap_scale {slow 1.12 fast 0.88}

# Inlines the files that an SDC sources from constraints/ and drops set_driving_cell. The model would
# otherwise count the driving cell into every input arc, and the top adds its own driver again.
proc model_sdc {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> sourced]} {
      lappend kept "# $line" {*}[model_sdc $sourced]
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept "# dropped for the timing model: [string trim $line]"
    } elseif {[regexp {^\s*#.*CORE_PERIOD_NS} $line]} {
      lappend kept "# The core period of this macro's speed grade, $::env(CORE_PERIOD_NS) ns."
    } else {
      lappend kept [regsub -all {\$(::)?env\(CORE_PERIOD_NS\)} $line $::env(CORE_PERIOD_NS)]
    }
  }
  return $kept
}

# The database keeps the design name of the RTL, and the views take the macro's name after they are written
proc rename_design {file pattern replacement count} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [regsub -all -line $pattern $text $replacement text]
  if {$found != $count} {
    error "$file: $found lines match $pattern, not $count"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

read_db $source_dir/final.odb

if {$step eq "layout"} {
  # ABSTRACT
  # The antenna figures of the pins are written into a copy after the session, from the routed DEF
  set abstract $work_dir/${macro_name}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  rename_design $abstract "^(MACRO|END|  FOREIGN) $top\\M" "\\1 $macro_name" 3

  # NETLISTS
  set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  write_verilog -remove_cells $fill $out_dir/$macro_name.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/${macro_name}_pg.v
  foreach netlist [list $out_dir/$macro_name.v $out_dir/${macro_name}_pg.v] {
    rename_design $netlist "^module $top\\M" "module $macro_name" 1
  }

  # PARASITICS
  # The routed database keeps the platform's via resistances, a tenth of those in the technology LEF. The
  # layout's final SPEF and sign-off extract with the LEF's values, so the views must take them too, or
  # every model reads the block's tree and data paths faster than the block's own timing does.
  set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set cut_layer ""
  set cut_ohms {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut_layer ""
      set layer_name $name
    } elseif {[regexp {^\s*END\M} $line]} {
      set cut_layer ""
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut_layer $layer_name
    } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
      lappend cut_ohms $cut_layer $ohms
    }
  }
  close $channel
  puts "hand-off: cut resistances of the technology LEF: $cut_ohms"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $work_dir/$macro_name.spef
  write_spef $spef
  rename_design $spef "^\\*DESIGN \"$top\"" "*DESIGN \"$macro_name\"" 1
  set channel [open $spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $cap_scale {
    set channel [open $out_dir/${macro_name}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
  }
  file delete $spef

  # MODEL CONSTRAINTS
  # A top reads these without the flow's variables, so the core period is written in as a number
  foreach mode $modes {
    set text [join [model_sdc constraints/$mode.sdc] \n]
    if {[string match {*env(*} $text]} {
      error "${macro_name}_${mode}_model.sdc would still read the environment"
    }
    set channel [open $out_dir/${macro_name}_${mode}_model.sdc w]
    puts $channel $text
    close $channel
  }
  puts "hand-off: abstract, netlists, parasitics and model constraints written"
  exit
}

if {![regexp {^(\w+)_(slow|fast)$} $step -> mode corner] || $mode ni $modes} {
  error "HANDOFF_STEP must be layout or MODE_CORNER (modes $modes, corners slow and fast), not $step"
}

# LIBRARIES
# One corner in the session, because with both loaded every model takes the slow clock-to-output
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# TIMING
# The SPEF names the macro, not the design of the database, and read_spef would warn of it at each run
suppress_message STA 9785
read_spef $out_dir/${macro_name}_$corner.spef
set ::clock_tree_built 1
read_sdc $out_dir/${macro_name}_${mode}_model.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
write_timing_model -library_name ${macro_name}_${mode}_$corner -cell_name $macro_name \
  $out_dir/${macro_name}_${mode}_$corner.lib
puts "hand-off $mode $corner: timing model written"

# CLOCK ARRIVALS
# Measured after the model is written, with the clock ports driven as the specification drives them. The
# mean is taken over every register of the clock, as the port budgets take it.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk afe_clk ring_clk scan_clk}]
set domain_units {
  core {u_mixer u_refgen u_estimator u_tracker u_regfile u_coil_pipe}
  afe {u_capture}
  ring {u_ring}
}
set clock_domains [dict get {
  func {core_clk core afe_clk afe ring_clk ring}
  shift {scan_clk {core afe ring}}
  capture {core_clk core afe_clk afe scan_clk ring}
} $mode]

# The reference register is taken only from the units of the clock's domains, nearest the mean and then by
# name. The spare flops sit at the top of the netlist outside every unit, and the one nearest the mean had
# been a holding flop that never toggles.
set channel [open $work_dir/clocks_${mode}_$corner.txt w]
dict for {clock domains} $clock_domains {
  set units [concat {*}[lmap domain $domains {dict get $domain_units $domain}]]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set mean [mean_clock_arrival $clock]
  set ranked {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[lindex [split $name .] 0] ni $units} {
      continue
    }
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend ranked [list [expr {abs($middle - $mean)}] $name $pin]
  }
  if {[llength $ranked] == 0} {
    error "no register of the units $units is clocked by $clock in $mode"
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  puts $channel [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f  %s" $mode $corner $clock [llength $pins] $mean \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [get_full_name $reference]]
}
close $channel

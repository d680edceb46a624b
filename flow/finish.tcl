set_thread_count 8

set layout_dir $::env(LAYOUT_DIR)

# DESIGN
source flow/timing.tcl
source flow/report.tcl
read_db $layout_dir/repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# FILL
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $layout_dir/finish_check.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/finish_$net.rpt
}

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers and hold
# cells, and must give the flops of scan_chains.txt in the same order
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan chain $index: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
      lappend flops [string map {\\ {}} [$inst getName]]
      set net [$scan_input getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lreverse $flops]
}

set expected [dict create]
set listing [open $layout_dir/scan_chains.txt]
foreach line [split [read $listing] \n] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign $line index domain position name
  dict lappend expected $index $name
}
close $listing
foreach index [lsort -integer [dict keys $expected]] {
  if {[trace_chain $block $index] ne [dict get $expected $index]} {
    error "scan chain $index differs from scan_chains.txt"
  }
}
puts "scan chains: [dict size $expected] chains traced as listed"

# OUTPUTS
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $layout_dir/final.v

# REPORTS
extract_routed final
stage_report final

set eco_dir $::env(ECO_LAYOUT_DIR)
set kit $::env(KIT_REF)

# DESIGN
source flow/timing.tcl
source flow/report.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $eco_dir/eco_routed.def
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# CHANGED NETS
# Each must be routed unless it has a single pin left
set listing [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $listing]] \n]
close $listing
foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "eco: changed net $name has no wiring"
  }
}
set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]
set channel [open $eco_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers and hold
# cells, and must give the flops of the ECO's chain listing in the same order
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
set listing [open $eco_dir/scan_chains.txt]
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
    error "scan chain $index differs from the ECO's chain listing"
  }
}
puts "scan chains: [dict size $expected] chains traced as listed"

# OUTPUTS
# Written ahead of extraction, which drops the router's patches
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_dir/eco.v

# REPORTS
extract_parasitics -ext_model_file [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
read_extraction eco
stage_report eco [list "changed nets [llength $changed]" "router violations $violations" "antenna violations $antennas"]

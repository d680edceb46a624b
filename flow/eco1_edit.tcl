set layout_dir $::env(LAYOUT_DIR)
set eco_dir $::env(ECO_LAYOUT_DIR)

# DESIGN
read_db $layout_dir/final.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CONNECTIONS
# Mapped by hand on the 1.1 netlist. Each line connects a pin to a net, which is created when it is new.
# The read-back of STATUS bit 4 starts in the ring group's spares beside the address decoder, and the
# flag's clear, gate enable, taps and register take the nearest core group. Existing nets that the logic
# taps: _001537_ (address is STATUS), _001125_ (ring_we low), _001578_ (state READ), _054603_ (no ID
# read), _054596_ (bit 4 of the 1.1 read data), _002124_ (no write in state WRITE). A net that gains a
# pin is routed again whole, so the taps were chosen among nets whose wires stay below Metal4, and only
# u_ring.wdata[4] has none such. The group's first spare flop is not used, because its Q pin abuts a
# register whose Metal1 left the router no clean access.
set connections {
  spare_ring_1_nand2_1_1          A        _001537_
  spare_ring_1_nand2_1_1          B        u_regfile.reports_lost
  spare_ring_1_nand2_1_1          Y        eco1_status_lost_n
  spare_ring_1_nand2_1_2          A        _001125_
  spare_ring_1_nand2_1_2          B        _001578_
  spare_ring_1_nand2_1_2          Y        eco1_read_n
  spare_ring_1_nor2_1_2           A        eco1_status_lost_n
  spare_ring_1_nor2_1_2           B        eco1_read_n
  spare_ring_1_nor2_1_2           Y        eco1_lost_read

  spare_core_37_nor2_1_1          A        _054596_
  spare_core_37_nor2_1_1          B        eco1_lost_read
  spare_core_37_nor2_1_1          Y        eco1_rdata_n
  spare_core_37_nand2_1_0         A        eco1_rdata_n
  spare_core_37_nand2_1_0         B        _054603_
  spare_core_37_nand2_1_0         Y        eco1_rdata
  {u_regfile.ring_rdata[4]$_DFF_P_} D      eco1_rdata

  spare_core_37_nand2_1_1         A        _001537_
  spare_core_37_nand2_1_1         B        {u_ring.wdata[4]}
  spare_core_37_nand2_1_1         Y        eco1_status_bit_n
  spare_core_37_nor2_1_2          A        _002124_
  spare_core_37_nor2_1_2          B        eco1_status_bit_n
  spare_core_37_nor2_1_2          Y        eco1_lost_clear
  spare_core_37_nor2_1_0          A        eco1_lost_clear
  spare_core_37_nor2_1_0          B        u_tracker.report_dropped
  spare_core_37_nor2_1_0          Y        eco1_lost_hold
  spare_core_37_nand2_1_2         A        eco1_lost_hold
  spare_core_37_nand2_1_2         B        eco1_core_rst_n
  spare_core_37_nand2_1_2         Y        eco1_lost_enable

  spare_core_37_buf_2_0           A        scan_en_tree_1_1210_net
  spare_core_37_buf_2_0           X        eco1_scan_en
  {u_ring.wdata[9]$_DFFE_PP_}     SCE      eco1_scan_en
  spare_core_37_buf_1_0           A        u_core_rst_tree_1_74_net
  spare_core_37_buf_1_0           X        eco1_core_rst_n
  {u_regfile.bursts_count[8]$_DFF_PP0_} RESET_B eco1_core_rst_n

  spare_core_37_gate              GATE     eco1_lost_enable
  spare_core_37_gate              SCE      eco1_scan_en
  spare_core_37_sdfrbpq_1_1       D        u_tracker.report_dropped
  spare_core_37_sdfrbpq_1_1       SCE      eco1_scan_en
  spare_core_37_sdfrbpq_1_1       RESET_B  eco1_core_rst_n
  spare_core_37_sdfrbpq_1_1       Q        u_regfile.reports_lost

  spare_core_37_sdfrbpq_1_1       SCD      {u_regfile.coef_word[2]}
  {u_regfile.coef_word[1]$_DFFE_PP_} SCD   u_regfile.reports_lost
}

set changed {}
set new_nets {}
set untouched {}
foreach {inst_name pin net_name} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  set old [$iterm getNet]
  foreach object [list $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      error "eco: $inst_name/$pin is already on $net_name"
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}
foreach object $untouched {
  $object setDoNotTouch 1
}

# CHECKS
# No cell comes or goes, every new net has a driver, and no changed net passes the fanout limit of 8
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}
set fanout_limit 8
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "eco: $name has $drivers drivers"
  }
  if {$loads > $fanout_limit} {
    error "eco: $name has $loads loads, over the limit of $fanout_limit"
  }
  puts [format "eco: %-32s %d loads" $name $loads]
}

# SPARES USED
set spares_used {}
foreach {inst_name pin net_name} $connections {
  if {[string match spare_* $inst_name]} {
    dict set spares_used $inst_name 1
  }
}
set listing [open $eco_dir/spares_used.txt w]
puts $listing [join [lsort [dict keys $spares_used]] \n]
close $listing
puts "eco: [dict size $spares_used] spare cells used"

# WIRING
# Every changed net loses its wires and is routed again, and every other net keeps its own
set listing [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
puts "eco: [dict size $changed] changed nets, [llength $new_nets] of them new"

# CHAIN LISTING
# The ECO's register follows the flop that drives its scan input, in that flop's chain
set eco_flop spare_core_37_sdfrbpq_1_1
set before [string map {\\ {}} [[[[[[$block findInst $eco_flop] findITerm SCD] getNet] getFirstOutput] getInst] getName]]
set listing [open $layout_dir/scan_chains.txt]
set lines [split [string trimright [read $listing]] \n]
close $listing
set output [open $eco_dir/scan_chains.txt w]
set inserted 0
set shift 0
set chain ""
foreach line $lines {
  if {[string match #* $line]} {
    puts $output $line
    continue
  }
  lassign $line index domain position name
  if {$index ne $chain} {
    set chain $index
    set shift 0
  }
  puts $output "$index $domain [expr {$position + $shift}] $name"
  if {$name eq $before} {
    puts $output "$index $domain [expr {$position + 1}] $eco_flop"
    set shift 1
    incr inserted
  }
}
close $output
if {$inserted != 1} {
  error "eco: $before is not in the chain listing"
}
puts "eco: $eco_flop follows $before in its chain"

# OUTPUTS
write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def

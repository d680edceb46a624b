# SCAN FLOP SWAP
# Every functional flop becomes its scan twin of the same drive. The OCC
# flops stay plain, because the controllers are not scanned.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only drive]} {
    continue
  }
  set name [$inst getName]
  if {[string match "u_occ_*" $name]} {
    continue
  }
  set scan_master [$db findMaster "sg13g2_sdfrbp${q_only}_${drive}"]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops"

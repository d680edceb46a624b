set eco_dir $::env(ECO_LAYOUT_DIR)
set kit $::env(KIT_REF)

# DESIGN
# A scratch session from the DEF, because the router moves every regular net that it can reach,
# clock trunks and fixed wires too. Its result is only the changed nets' wiring.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $eco_dir/edit.def
set block [ord::get_db_block]

set changed {}
set listing [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $listing]] \n] {
  dict set changed $name 1
}
close $listing

# HELD NETS
# Every other net becomes a special net whose shapes are its wires and vias, so that the router
# takes them as fixed metal of their own nets
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
set held [llength $held_nets]
puts "eco route: $held nets held as special wiring, [dict size $changed] changed nets to route"

# LAYERS
# The new wires stay on the lowest layers that reach the cells, so that fewer masks change
set_routing_layers -signal Metal1-Metal3

# ROUTING
set guides $eco_dir/route.guide
global_route -guide_file $guides -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1 \
  -output_drc $eco_dir/route_drc.rpt

# OUTPUT
# Only the changed nets are taken from this session. The held nets' special wiring is dropped first,
# because it holds the router's odd-width patches, which a DEF cannot carry as special wires.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_dir/route_scratch.def

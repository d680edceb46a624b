set kit $::env(KIT_REF)

# Setup is judged at the slow corner and hold at the fast one, each with the
# SRAMs' own view of that corner
set corner_libs {slow {} fast {}}
dict lappend corner_libs slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dict lappend corner_libs fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  dict lappend corner_libs slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# MODES
# The functional mode owns the corners' scenes. Shift mode is timed beside it,
# because there scan_clk reaches all three trees through the OCCs and the ring
# mux, so the domains meet on the crossing paths and the scan outputs.
# The SRAMs' data and address pins get 0.1 ns more hold margin than the
# flops, because their hold tables leave little room for estimate error.
proc read_constraints {} {
  global corner_libs
  set_mode func
  read_sdc $::env(FUNC_SDC)
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
  set_clock_uncertainty -hold 0.15 $sram_pins

  set_mode shift
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    foreach corner {slow fast} {
      define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
    }
  }
  read_sdc constraints/shift.sdc
  set_clock_uncertainty -hold 0.15 $sram_pins
  set_mode func
}

set_dont_use {
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# PARASITICS
# Sign-off scales the capacitance that the kit's rules extract by 1.12 at the
# slow corner and by 0.88 at the fast one, so routed stages read theirs back
# the same way
proc read_extraction {name} {
  set spef $::env(LAYOUT_DIR)/$name.spef
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(LAYOUT_DIR)/${name}_$corner.spef
    set channel [open $scaled w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $scaled
    read_spef -corner shift_$corner $scaled
  }
  file delete $spef
}

# The platform's RC script gives each via a tenth of the resistance that the technology LEF states, and
# sign-off extracts with the LEF's values. A clock leaf read 0.157 ns at slow with the platform's vias
# and 0.209 ns with the LEF's, so the routed stages take the LEF's values back before they extract.
proc lef_cut_resistances {} {
  set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set values {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $channel
  if {[dict size $values] == 0} {
    error "no cut resistance found in the technology LEF"
  }
  return $values
}

proc extract_routed {name} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file [file dirname $::env(KIT_REF)]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  read_extraction $name
}

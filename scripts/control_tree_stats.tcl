set kit $::env(KIT_REF)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(TREE_DEF)
read_spef $::env(TREE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latest {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The net behind a pin, past any repeaters
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# ROOTS
# The reset roots are the test-mode bypass muxes behind the last stage of each reset synchronizer
set test_mode_net [[$block findBTerm test_mode] getNet]
set roots [list scan_en [list [[$block findBTerm scan_en] getNet] port] \
  test_mode [list $test_mode_net port]]
foreach inst [$block getInsts] {
  if {![regexp {^(u_\w+_rst)\.sync\$} [$inst getName] -> unit]} {
    continue
  }
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $load]} {
        lappend queue [[output_pin $load] getNet]
      } elseif {[string match sg13g2_mux2_* [[$load getMaster] getName]] &&
                [source_net [[$load findITerm S] getNet]] eq $test_mode_net} {
        dict set roots $unit [list [[output_pin $load] getNet] [pin_name [output_pin $load]]]
      }
    }
  }
}

# TREES
# Delay counts from the root pin to the latest sink, at the slow corner
proc report_tree {name net root_pin} {
  set root_arrival [expr {$root_pin eq "port" ? 0.0 : [latest $root_pin]}]
  set buffers 0
  set inverters 0
  set depth 0
  set widest 0
  set sinks 0
  set worst 0.0
  set worst_pin ""
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          incr inverters
        } else {
          incr buffers
        }
        lappend queue [list [[output_pin $inst] getNet] [expr {$level + 1}]]
        continue
      }
      incr sinks
      set arrival [latest [pin_name $iterm]]
      if {$arrival > $worst} {
        set worst $arrival
        set worst_pin [pin_name $iterm]
      }
    }
    set widest [expr {max($widest, $fanout)}]
    set depth [expr {max($depth, $level)}]
  }
  puts [format "%-16s %6d %8d %10d %6d %6d %9.3f %9.3f  %s" $name $sinks $buffers $inverters $depth $widest \
    $root_arrival [expr {$worst - $root_arrival}] [string map {\\ ""} $worst_pin]]
}

puts [format "%-16s %6s %8s %10s %6s %6s %9s %9s  %s" net sinks buffers inverters levels widest root_ns delay_ns "latest sink"]
foreach name [lsort [dict keys $roots]] {
  if {[lindex [dict get $roots $name] 1] ne "port"} {
    report_tree $name {*}[dict get $roots $name]
  }
}

# scan_en and test_mode are constant in every mode, so their case analysis is lifted and both
# ports start at the core clock edge
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
foreach name {scan_en test_mode} {
  report_tree $name {*}[dict get $roots $name]
}

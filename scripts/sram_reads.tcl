set kit $::env(KIT_REF)
set layout $::env(READS_LAYOUT)
set spef_dir $::env(READS_SPEF_DIR)
set spef_name $::env(READS_SPEF_NAME)
set mode [expr {[info exists ::env(READS_MODE)] && $::env(READS_MODE) ne "" ? $::env(READS_MODE) : "func"}]
foreach corner {slow fast} {
  set file $spef_dir/${spef_name}_$corner.spef
  if {![file exists $file]} {
    error "no file $file"
  }
}

# DESIGN
# Both corners are loaded, since only the clock arrivals and slacks of one mode are read, and each
# corner's figures come from its own scene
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
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(READS_EXTRA_SDC)] && $::env(READS_EXTRA_SDC) ne ""} {
  read_sdc $::env(READS_EXTRA_SDC)
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${spef_name}_$corner.spef
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock path of a pin back to the clock port, as a list of driving cells from the pin upwards
proc clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      foreach name {A0 CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} {
          break
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin"
  }
  return [list $early $late]
}

# READS
# For each SRAM port whose data outputs drive registers: the clock pin's lead over the earliest of
# those registers' clock pins (late arrivals), the cells from the last common driver down to each, the clock pin's
# slew, and the worst setup at slow and hold at fast of the read. The periods are those between the
# launch and capture edges of the worst setup path, so a multicycle read shows two.
set min_slack $::env(READS_MIN_SLACK_NS)
set expected {}
foreach read $::env(READS_EXPECTED) {
  dict set expected $read 1
}

proc edge_times {text} {
  return [lmap {-> time} [regexp -all -inline {\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text] {
    set time
  }]
}

set block [ord::get_db_block]
puts [format "reads: %s mode, %s, setup goal %+.2f ns" $mode $layout $min_slack]
puts [format "%-24s %-4s %4s %8s %8s %8s %8s %8s %7s %8s %8s %-6s  %s" macro port regs "lead s" "lead f" "slew s" access \
  "t setup" periods setup hold result "unshared clock path (pin side | register side)"]
set count 0
set failures 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set clock [$macro findITerm ${port}_CLK]
    set outputs [lmap iterm [$macro getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set iterm
    }]
    set registers {}
    foreach output $outputs {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend registers [[$load getInst] findITerm CLK]
        }
      }
    }
    if {$clock eq "NULL" || [llength $registers] == 0} {
      continue
    }
    set read [string map {\\ {}} [$macro getName]]/$port
    dict unset expected $read
    incr count
    set clock_pin [pin_name $clock]
    set leads {}
    foreach corner {slow fast} {
      set macro_late [lindex [arrival $clock_pin $corner] 1]
      set earliest ""
      foreach register $registers {
        set late [lindex [arrival [pin_name $register] $corner] 1]
        if {$earliest eq "" || $late < $earliest} {
          set earliest $late
        }
      }
      lappend leads [expr {$earliest - $macro_late}]
    }

    # Unshared cells: those on either path that the other does not hold, for the first register
    set macro_path [clock_path $clock]
    set register_path [clock_path [lindex $registers 0]]
    set pin_side [lmap inst $macro_path {
      if {$inst in $register_path} {
        break
      }
      [$inst getMaster] getName
    }]
    set register_side [lmap inst $register_path {
      if {$inst in $macro_path} {
        break
      }
      [$inst getMaster] getName
    }]
    set common [lindex [lmap inst $macro_path {
      if {$inst ni $register_path} {
        continue
      }
      string map {\\ {}} [$inst getName]
    }] 0]

    set slew [get_property [get_pins $clock_pin] slew_max]
    set pins [get_pins [lmap output $outputs {pin_name $output}]]
    set setup_paths [find_timing_paths -path_delay max -corner slow -through $pins]
    set hold_paths [find_timing_paths -path_delay min -corner fast -through $pins]
    if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
      incr failures
      puts [format "%-24s %-4s %4d  no timed read through the data outputs  FAIL" [string map {\\ {}} [$macro getName]] \
        $port [llength $registers]]
      continue
    }

    # Access time, the register's setup time and the clock edges of the worst read, from its report
    with_output_to_variable text [list report_checks -path_delay max -corner slow -through $pins -digits 4]
    set edges [edge_times $text]
    set period [get_property [get_property [lindex $setup_paths 0] endpoint_clock] period]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+ [v^] \S+/[AB]_DOUT} $text -> access] ||
        ![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup_time] || [llength $edges] != 2} {
      incr failures
      puts [format "%-24s %-4s %4d  no access time, setup time or clock edges in the read's report  FAIL" \
        [string map {\\ {}} [$macro getName]] $port [llength $registers]]
      continue
    }
    set periods [expr {([lindex $edges 1] - [lindex $edges 0]) / $period}]
    set setup [get_property [lindex $setup_paths 0] slack]
    set passed [expr {$setup >= $min_slack}]
    if {!$passed} {
      incr failures
    }
    puts [format "%-24s %-4s %4d %8.3f %8.3f %8.3f %8.3f %8.3f %7.2f %8.3f %8.3f %-6s  %s | %s (below %s)" \
      [string map {\\ {}} [$macro getName]] $port [llength $registers] {*}$leads $slew $access [expr {-$setup_time}] \
      $periods $setup [get_property [lindex $hold_paths 0] slack] [expr {$passed ? "PASS" : "FAIL"}] \
      [join [lreverse $pin_side] " > "] [join [lreverse $register_side] " > "] $common]
  }
}
foreach read [dict keys $expected] {
  incr failures
  puts "$read: no read port with edge registers found  FAIL"
}
puts [format "reads: %d ports, %d expected, %d failures  %s" $count [llength $::env(READS_EXPECTED)] $failures \
  [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures > 0}]

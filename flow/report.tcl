proc count_cells {} {
  set cells 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr fill
    } else {
      incr cells
    }
  }
  return [list $cells $fill]
}

proc slack_line {check corner} {
  set name [dict get {max setup min hold} $check]
  return [format "%-5s %-10s wns %7.3f tns %9.3f" $name $corner \
    [sta::worst_slack -$check -corner $corner] [sta::total_negative_slack -$check -corner $corner]]
}

# The SRAMs' hold tables are widest at the slow corner, so hold is given
# there too. Shift mode is given for hold alone, since its clock is slow.
proc stage_report {stage {notes {}}} {
  set summary $::env(LAYOUT_DIR)/${stage}_summary.rpt
  lassign [count_cells] cells fill
  set channel [open $summary w]
  puts $channel "stage $stage"
  puts $channel [format "cells %d (fill %d)" $cells $fill]
  foreach note $notes {
    puts $channel $note
  }
  puts $channel [slack_line max slow]
  puts $channel [slack_line min fast]
  puts $channel [slack_line min slow]
  puts $channel [slack_line min shift_fast]
  puts $channel [slack_line min shift_slow]
  close $channel

  report_design_area >> $summary
  report_clock_latency -digits 3 >> $summary
  report_clock_skew -digits 3 >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_checks -path_delay max -group_path_count 1 -format end >> $summary
  report_checks -path_delay min -group_path_count 1 -format end >> $summary

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(LAYOUT_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(LAYOUT_DIR)/${stage}_hold.rpt

  set channel [open $summary]
  puts [read $channel]
  close $channel
}

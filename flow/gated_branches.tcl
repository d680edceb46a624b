# GATED BRANCHES
# The tree builder takes the OCC and ring-mux outputs as its roots and leaves
# every net behind a clock gate as it stands, so each functional gate gets its
# own branch here first. The builder then sees the gate's clock pin as a sink
# and counts the delay behind it when it balances the trees. Leaves carry at
# most 8 registers (the Liberty fanout limit), and a gate, which drives like
# the smallest buffer, takes at most 4 loads.

# Groups of at most $size pins, split across the longer side until they fit
proc split_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set places [lmap iterm $iterms {concat [pin_location $iterm] [list $iterm]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap place [lsort -real -index $axis $places] {lindex $place 2}]
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set first_count [expr {int(ceil($groups / 2.0)) * $size}]
  if {$first_count >= [llength $iterms]} {
    set first_count [expr {[llength $iterms] / 2}]
  }
  return [concat [split_pins [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
            [split_pins [lrange $sorted $first_count end] $size]]
}

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set gated_gates 0
set gated_buffers 0
set gated_sinks 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_occ_* [$gate getName]]} {
    continue
  }
  set gate_name [string map {\\ {} . _ [ _ ] {}} [$gate getName]]
  set loads [gate_loads $gate]
  incr gated_gates
  incr gated_sinks [llength $loads]

  # leaves of registers, then middle levels until the gate drives 4 loads or fewer
  set size 8
  set cell sg13g2_buf_2
  set level 0
  while {[llength $loads] > [expr {$level == 0 ? 8 : 4}]} {
    set drivers {}
    set index 0
    foreach group [split_pins $loads $size] {
      lappend drivers [add_buffer $cell $group gated_${gate_name}_l${level}_$index [centroid $group]]
      incr index
      incr gated_buffers
    }
    set loads [lmap driver $drivers {$driver findITerm A}]
    set cell sg13g2_buf_4
    incr level
  }

  # The gate goes to the middle of what it drives
  lassign [centroid $loads] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
puts "gated branches: $gated_gates gates, $gated_sinks loads, $gated_buffers buffers"

set_thread_count 4

set layout_dir $::env(LAYOUT_DIR)
set kit $::env(KIT_REF)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $layout_dir/$::env(PICTURE_STAGE).def

# Labels exist only in the GUI, so the picture is taken inside it. Each SRAM is labelled at its centre
# with its wrapper's name and each clock controller at its clock gate, so that the floorplan reads
# from the picture.
set picture_script {
  # LABELS
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set labelled 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set is_occ [regexp {^(u_occ_\w+)\.u_gate\.u_gate$} $name -> label]
    if {[[$inst getMaster] isBlock]} {
      regsub {\.u_mem$} $name "" label
      regsub {^g_ref\[(\d)\]\.u_ref$} $label {u_ref\1} label
    } elseif {!$is_occ} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    gui::add_label $x $y $label center white 14
    incr labelled
  }
  if {$labelled != 14} {
    error "picture: $labelled labels placed, expected 12 SRAMs and 2 clock controllers"
  }

  # Supply wires would hide the cells, and instance names would cover the labels
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false}]

  # SPARE CELLS
  # Signal wires are left out too, so that the marked groups stand out
  if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    select -type Inst -name spare_* -highlight 2
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  }

  # ECO CELLS AND WIRES
  # The spare cells and the nets that an ECO changed, named one a line in the files given
  # The picture shows the box of every cell on those nets, 20 um wider all round.
  if {[info exists ::env(PICTURE_ECO_CELLS)]} {
    set area {}
    foreach {variable kind group} {PICTURE_ECO_CELLS Inst 2 PICTURE_ECO_NETS Net 0} {
      set listing [open $::env($variable)]
      foreach name [split [string trim [read $listing]] \n] {
        select -type $kind -name [string map {\\ ""} $name] -highlight $group
        if {$kind eq "Net"} {
          foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      close $listing
    }
    set margin [expr {20 * $microns}]
    set x_min [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin) / double($microns)}]
    set y_min [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin) / double($microns)}]
    set x_max [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin) / double($microns)}]
    set y_max [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin) / double($microns)}]
    lappend options -area [list $x_min $y_min $x_max $y_max] -display_option {Nets/Signal false} \
      -display_option {Nets/Clock false}
  }

  save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
}
gui::show $picture_script false

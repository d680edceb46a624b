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

  save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
}
gui::show $picture_script false

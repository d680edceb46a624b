lassign $argv out_dir threads top build
set rtl_files [lrange $argv 4 end]

set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wire estimate, in place of the Liberty wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair
set_dont_use {
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_sdf*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
read_rtl -top $top $rtl_files

# Registers keep their names and polarity, so that the equivalence and RTL checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units build keeps each unit as a module only to count its cells. It is slower than the flat build,
# because a repeated unit such as the mixer lane is then built once for all its places.
if {$build eq "units"} {
    set_keep_hierarchy -all -across
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, so the estimate gives the ports no
# credit for the depth of the clock tree
set_layout_estimate -figures {latency 0}

# SYNTHESIS
synthesize -effort medium

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

write_netlist -flat -paths $out_dir/$top.v

# OPTIONS OF THE LAYOUT TOOL'S OWN
# The flow's scripts append these to plain OpenROAD commands; another tool
# gets empty lists.

# scan_en and test_mode are under case analysis in every mode; without this,
# repair leaves all their loads on one net
set ::layout_repair_design_options {-case_ports}

# The tree builder spends skew on timing unless it is bounded. It also copies
# buffers that stand in the clock network, which split each SRAM's parent
# buffer over several branches of the tree.
set ::layout_cts_options {-max_skew 0.3 -no_gate_clones}

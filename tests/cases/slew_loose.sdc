set_max_transition 10.0 [current_design]
set_max_transition 10.0 -clock_path [all_clocks]

set_max_transition 0.001 -clock_path [all_clocks]

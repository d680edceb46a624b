set_max_transition 0.05 [current_design]

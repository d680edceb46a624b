# A scan_en tree 30 ns slower at its root
set scan_en_loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
set_assigned_delay -net -from [get_ports scan_en] -to $scan_en_loads 30.0

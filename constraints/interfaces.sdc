# AFE SAMPLES
set sample_ports [get_ports {sample_valid sample_first sample_last sample_data*}]
set_input_delay {*}$afe_outside -max 3.7 $sample_ports
set_input_delay {*}$afe_outside -min 0.0 $sample_ports

# FREQUENCY WORDS
set freq_ports [get_ports {freq_valid freq_pen* freq_word*}]
set_output_delay {*}$core_outside -max 3.5 $freq_ports
set_output_delay {*}$core_outside -min 0.0 $freq_ports

# COIL-DRIVE BUS
set coil_in_ports [get_ports {coil_in_valid coil_in_data*}]
set_input_delay {*}$core_outside -max 3.9 $coil_in_ports
set_input_delay {*}$core_outside -min 0.0 $coil_in_ports

set coil_out_ports [get_ports {coil_out_valid coil_out_data*}]
set_output_delay {*}$core_outside -max 3.9 $coil_out_ports
set_output_delay {*}$core_outside -min 0.0 $coil_out_ports

# PEN REPORTS
set_input_delay {*}$core_outside -max 4.3 [get_ports report_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports report_ready]

set report_out_ports [get_ports {report_valid report_data*}]
set_output_delay {*}$core_outside -max 4.3 $report_out_ports
set_output_delay {*}$core_outside -min 0.0 $report_out_ports

# REGISTER RING
set ring_in_ports [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -max 16.0 $ring_in_ports
set_input_delay {*}$ring_outside -min 0.0 $ring_in_ports

set ring_out_ports [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -max 16.0 $ring_out_ports
set_output_delay {*}$ring_outside -min 0.0 $ring_out_ports

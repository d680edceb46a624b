name,figure,value
dinard_mps,bench_update_latency_cycles,1086
dinard_mps,cell_area_um2,1.45771e+06
dinard_mps,core_area_um2,3.9922e+06
dinard_mps,die_area_um2,4.11584e+06
dinard_mps,excepted_endpoints,4140
dinard_mps,exceptions,22
dinard_mps,hold_slack_ns,0.076261
dinard_mps,max_delays_ns,56.1455
dinard_mps,period_ns,7.8125
dinard_mps,power_mw,42.3253
dinard_mps,setup_slack_ns,0.467826
dinard_mps,synth_cells,71192
dinard_mps,timed_endpoints,73218
dinard_mps,wire_length_um,5.3323e+06
dinard_mps_tall,bench_update_latency_cycles,1086
dinard_mps_tall,cell_area_um2,1.44379e+06
dinard_mps_tall,core_area_um2,3.99115e+06
dinard_mps_tall,die_area_um2,4.11502e+06
dinard_mps_tall,excepted_endpoints,4140
dinard_mps_tall,exceptions,22
dinard_mps_tall,hold_slack_ns,0.075587
dinard_mps_tall,max_delays_ns,56.1455
dinard_mps_tall,period_ns,7.8125
dinard_mps_tall,power_mw,39.7606
dinard_mps_tall,setup_slack_ns,0.449519
dinard_mps_tall,synth_cells,71192
dinard_mps_tall,timed_endpoints,73218
dinard_mps_tall,wire_length_um,5.15592e+06

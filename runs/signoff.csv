name,figure,value
dinard_mps,bench_update_latency_cycles,1086
dinard_mps,cell_area_um2,1.45048e+06
dinard_mps,core_area_um2,4.00924e+06
dinard_mps,die_area_um2,4.13315e+06
dinard_mps,excepted_endpoints,4016
dinard_mps,exceptions,22
dinard_mps,hold_slack_ns,0.078435
dinard_mps,max_delays_ns,56.1455
dinard_mps,period_ns,7.8125
dinard_mps,power_mw,91.546
dinard_mps,setup_slack_ns,0.332262
dinard_mps,synth_cells,80431
dinard_mps,timed_endpoints,72351
dinard_mps,wire_length_um,5.42923e+06

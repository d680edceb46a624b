name,figure,value
dinard_mps,bench_update_latency_cycles,1088
dinard_mps,cell_area_um2,1.53406e+06
dinard_mps,core_area_um2,3.9922e+06
dinard_mps,die_area_um2,4.11584e+06
dinard_mps,excepted_endpoints,4528
dinard_mps,exceptions,24
dinard_mps,hold_slack_ns,0.115694
dinard_mps,max_delays_ns,55.2774
dinard_mps,multicycles,3
dinard_mps,period_ns,6.9444
dinard_mps,power_mw,44.5366
dinard_mps,setup_slack_ns,0.59206
dinard_mps,synth_cells,75235
dinard_mps,timed_endpoints,75909
dinard_mps,wire_length_um,5.5865e+06
dinard_mps_tall,bench_update_latency_cycles,1087
dinard_mps_tall,cell_area_um2,1.5148e+06
dinard_mps_tall,core_area_um2,3.99115e+06
dinard_mps_tall,die_area_um2,4.11502e+06
dinard_mps_tall,excepted_endpoints,4528
dinard_mps_tall,exceptions,24
dinard_mps_tall,hold_slack_ns,0.113567
dinard_mps_tall,max_delays_ns,56.1455
dinard_mps_tall,multicycles,3
dinard_mps_tall,period_ns,7.8125
dinard_mps_tall,power_mw,41.0875
dinard_mps_tall,setup_slack_ns,0.96032
dinard_mps_tall,synth_cells,74831
dinard_mps_tall,timed_endpoints,75909
dinard_mps_tall,wire_length_um,5.2619e+06

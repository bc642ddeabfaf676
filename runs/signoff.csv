name,figure,value
ember_cp,bench_cycles_per_packet,2
ember_cp,bench_release_latency_cycles,4
ember_cp,cell_area_um2,14314.8
ember_cp,core_area_um2,40287.1
ember_cp,die_area_um2,42054.9
ember_cp,excepted_endpoints,24
ember_cp,exceptions,7
ember_cp,hold_slack_ns,0.003118
ember_cp,max_delays_ns,3.333
ember_cp,period_ns,1.111
ember_cp,power_mw,122.455
ember_cp,setup_slack_ns,0.004535
ember_cp,synth_cells,84872
ember_cp,timed_endpoints,75524
ember_cp,wire_length_um,930123

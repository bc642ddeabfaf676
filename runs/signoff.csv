name,figure,value
ember_cp,bench_cycles_per_packet,2
ember_cp,bench_release_latency_cycles,4
ember_cp,cell_area_um2,13881.7
ember_cp,core_area_um2,40287.1
ember_cp,die_area_um2,42054.9
ember_cp,excepted_endpoints,24
ember_cp,exceptions,7
ember_cp,hold_slack_ns,-0.001746
ember_cp,max_delays_ns,3.333
ember_cp,period_ns,1.111
ember_cp,power_mw,121.498
ember_cp,setup_slack_ns,-0.017068
ember_cp,synth_cells,82386
ember_cp,timed_endpoints,74368
ember_cp,wire_length_um,898245

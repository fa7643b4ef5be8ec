name,figure,value
tdoa,bench_latency_cycles,8163
tdoa,bench_occasion_cycles,7169
tdoa,cell_area_um2,12325.2
tdoa,core_area_um2,36679.1
tdoa,die_area_um2,38899.4
tdoa,excepted_endpoints,236
tdoa,exceptions,12
tdoa,hold_slack_ns,0.002529
tdoa,max_delays_ns,12.5709
tdoa,period_ns,0.9042
tdoa,power_mw,139.031
tdoa,setup_slack_ns,0.032431
tdoa,synth_cells,61895
tdoa,timed_endpoints,74776
tdoa,wire_length_um,423068

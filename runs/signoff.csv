name,figure,value
tdoa,bench_latency_cycles,8163
tdoa,bench_occasion_cycles,7169
tdoa,cell_area_um2,12424.9
tdoa,core_area_um2,36679.1
tdoa,die_area_um2,38899.4
tdoa,excepted_endpoints,236
tdoa,exceptions,12
tdoa,hold_slack_ns,0.01102
tdoa,max_delays_ns,12.5709
tdoa,period_ns,0.9042
tdoa,power_mw,83.4743
tdoa,setup_slack_ns,0.033407
tdoa,synth_cells,61532
tdoa,timed_endpoints,74824
tdoa,wire_length_um,426708
tdoa_eco,bench_latency_cycles,8163
tdoa_eco,bench_occasion_cycles,7169
tdoa_eco,cell_area_um2,12424.9
tdoa_eco,core_area_um2,36679.1
tdoa_eco,die_area_um2,38899.4
tdoa_eco,excepted_endpoints,236
tdoa_eco,exceptions,12
tdoa_eco,hold_slack_ns,0.00602
tdoa_eco,max_delays_ns,12.5709
tdoa_eco,period_ns,0.9042
tdoa_eco,power_mw,83.4743
tdoa_eco,setup_slack_ns,0.033407
tdoa_eco,synth_cells,61532
tdoa_eco,timed_endpoints,74824
tdoa_eco,wire_length_um,426706

name,figure,value
tdoa,bench_latency_cycles,8238
tdoa,bench_occasion_cycles,7169
tdoa,cell_area_um2,13208.8
tdoa,core_area_um2,36679.1
tdoa,die_area_um2,38899.4
tdoa,excepted_endpoints,236
tdoa,exceptions,12
tdoa,hold_slack_ns,0.009231
tdoa,max_delays_ns,12.5709
tdoa,period_ns,0.9042
tdoa,power_mw,77.3831
tdoa,setup_slack_ns,0.095865
tdoa,synth_cells,65369
tdoa,timed_endpoints,77944
tdoa,wire_length_um,461517
tdoa_eco,bench_latency_cycles,8238
tdoa_eco,bench_occasion_cycles,7169
tdoa_eco,cell_area_um2,13208.8
tdoa_eco,core_area_um2,36679.1
tdoa_eco,die_area_um2,38899.4
tdoa_eco,excepted_endpoints,236
tdoa_eco,exceptions,12
tdoa_eco,hold_slack_ns,0.004346
tdoa_eco,max_delays_ns,12.5709
tdoa_eco,period_ns,0.9042
tdoa_eco,power_mw,77.3836
tdoa_eco,setup_slack_ns,0.095865
tdoa_eco,synth_cells,65369
tdoa_eco,timed_endpoints,77944
tdoa_eco,wire_length_um,461622
tdoa_fast,bench_latency_cycles,8238
tdoa_fast,bench_occasion_cycles,7169
tdoa_fast,cell_area_um2,13208.8
tdoa_fast,core_area_um2,36679.1
tdoa_fast,die_area_um2,38899.4
tdoa_fast,excepted_endpoints,236
tdoa_fast,exceptions,12
tdoa_fast,hold_slack_ns,0.009231
tdoa_fast,max_delays_ns,12.4805
tdoa_fast,period_ns,0.8138
tdoa_fast,power_mw,82.7181
tdoa_fast,setup_slack_ns,0.005465
tdoa_fast,synth_cells,65369
tdoa_fast,timed_endpoints,77944
tdoa_fast,wire_length_um,461517
tdoa_fast_eco,bench_latency_cycles,8238
tdoa_fast_eco,bench_occasion_cycles,7169
tdoa_fast_eco,cell_area_um2,13208.8
tdoa_fast_eco,core_area_um2,36679.1
tdoa_fast_eco,die_area_um2,38899.4
tdoa_fast_eco,excepted_endpoints,236
tdoa_fast_eco,exceptions,12
tdoa_fast_eco,hold_slack_ns,0.004346
tdoa_fast_eco,max_delays_ns,12.4805
tdoa_fast_eco,period_ns,0.8138
tdoa_fast_eco,power_mw,82.7187
tdoa_fast_eco,setup_slack_ns,0.005465
tdoa_fast_eco,synth_cells,65369
tdoa_fast_eco,timed_endpoints,77944
tdoa_fast_eco,wire_length_um,461622

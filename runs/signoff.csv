name,figure,value
tdoa,bench_latency_cycles,8259
tdoa,bench_occasion_cycles,7169
tdoa,cell_area_um2,13745.6
tdoa,core_area_um2,36679.1
tdoa,die_area_um2,38899.4
tdoa,excepted_endpoints,236
tdoa,exceptions,12
tdoa,hold_slack_ns,0.010929
tdoa,max_delays_ns,12.5709
tdoa,period_ns,0.9042
tdoa,power_mw,77.7596
tdoa,setup_slack_ns,0.096062
tdoa,synth_cells,67501
tdoa,timed_endpoints,79716
tdoa,wire_length_um,480716
tdoa_eco,bench_latency_cycles,8259
tdoa_eco,bench_occasion_cycles,7169
tdoa_eco,cell_area_um2,13745.6
tdoa_eco,core_area_um2,36679.1
tdoa_eco,die_area_um2,38899.4
tdoa_eco,excepted_endpoints,236
tdoa_eco,exceptions,12
tdoa_eco,hold_slack_ns,0.005929
tdoa_eco,max_delays_ns,12.5709
tdoa_eco,period_ns,0.9042
tdoa_eco,power_mw,77.7609
tdoa_eco,setup_slack_ns,0.096062
tdoa_eco,synth_cells,67501
tdoa_eco,timed_endpoints,79716
tdoa_eco,wire_length_um,480733
tdoa_fast,bench_latency_cycles,8259
tdoa_fast,bench_occasion_cycles,7169
tdoa_fast,cell_area_um2,13745.6
tdoa_fast,core_area_um2,36679.1
tdoa_fast,die_area_um2,38899.4
tdoa_fast,excepted_endpoints,236
tdoa_fast,exceptions,12
tdoa_fast,hold_slack_ns,0.010929
tdoa_fast,max_delays_ns,12.4805
tdoa_fast,period_ns,0.8138
tdoa_fast,power_mw,83.1372
tdoa_fast,setup_slack_ns,0.005662
tdoa_fast,synth_cells,67501
tdoa_fast,timed_endpoints,79716
tdoa_fast,wire_length_um,480716
tdoa_fast_eco,bench_latency_cycles,8259
tdoa_fast_eco,bench_occasion_cycles,7169
tdoa_fast_eco,cell_area_um2,13745.6
tdoa_fast_eco,core_area_um2,36679.1
tdoa_fast_eco,die_area_um2,38899.4
tdoa_fast_eco,excepted_endpoints,236
tdoa_fast_eco,exceptions,12
tdoa_fast_eco,hold_slack_ns,0.005929
tdoa_fast_eco,max_delays_ns,12.4805
tdoa_fast_eco,period_ns,0.8138
tdoa_fast_eco,power_mw,83.1386
tdoa_fast_eco,setup_slack_ns,0.005662
tdoa_fast_eco,synth_cells,67501
tdoa_fast_eco,timed_endpoints,79716
tdoa_fast_eco,wire_length_um,480733

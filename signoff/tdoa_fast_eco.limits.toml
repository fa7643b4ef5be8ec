kind = "block"
kit = "asap7"
cells = 108000                  # twice the planned 54,000 instances

[timing]
max_slew_ns = 0.110             # data nets, after the ECO

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138              # 1,228.8 MHz, ten times the 122.88 MHz sample rate
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["l2_clk"]
modes = ["func"]
period_ns = 1.6667              # 600 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk", "l2_clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 1.2
fakeregfile_128x64 = 1.6
fakeregfile_64x64 = 1.6
fakeram7_64x28 = 0.3

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 60

[[goal]]
figure = "bench_occasion_cycles"    # FIGURE occasion_cycles, sustained workload
max = 7500

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, the largest over all runs
max = 9000

[[goal]]
figure = "die_area_um2"             # outline at 50% utilization, 5:1, frozen with the RTL
max = 38900

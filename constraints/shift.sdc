# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name l2_clk -period 10000 [get_ports l2_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Scan shift holds scan_en high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

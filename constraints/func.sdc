# CLOCKS
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name l2_clk -period 1666.7 [get_ports l2_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Scan is off in functional operation. The layout flow sets ::scan_enable_free so that the shift paths
# are timed and get hold repair together with the functional ones.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

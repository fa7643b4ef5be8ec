# CLOCKS
# The layout is built for the 1,228.8 MHz grade. The sign-off of the 1,105.92 MHz grade reads the same
# constraints with CORE_PERIOD_PS set to 904.2.
set core_period_ps 813.8
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period_ps $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
create_clock -name l2_clk -period 1666.7 [get_ports l2_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Scan is off in functional operation. The layout flow sets ::scan_enable_free so that the shift paths
# are timed and get hold repair together with the functional ones.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

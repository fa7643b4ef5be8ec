# CLOCKS
set_clock_uncertainty -hold 10 [get_clocks {core_clk l2_clk}]

# TRANSITION
# The clock-path limit of 60 ps stays as the common constraints set it.
set_max_transition 110 [current_design]

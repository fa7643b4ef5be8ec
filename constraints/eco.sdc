# CLOCKS
set_clock_uncertainty -hold 10 [all_clocks]

# TRANSITION
# The clock-path limit of 60 ps stays as the common constraints set it.
set_max_transition 110 [current_design]

# PORT TO PORT, LAYOUT TIMER
# in_cfg reaches in_ready through logic alone, and both ends of this path count from the same
# reference pin, so its clock arrival drops out in the sign-off. The layout timer reads that pin's clock
# path late at one end and early at the other and gives no common-path credit between two ports, which
# made this path look 43 ps short at SS. The layout stages time it against the ideal edges of a
# virtual clock with the same budgets and uncertainties instead. The sign-off does not read this file.
create_clock -name core_ports -period [get_property [get_clocks core_clk] period]
set_clock_uncertainty -setup 25 [get_clocks core_ports]
set_clock_uncertainty -hold 5 [get_clocks core_ports]
set port_inputs [get_ports in_cfg]
set_input_delay -clock core_ports -max 360 -add_delay $port_inputs
set_input_delay -clock core_ports -min 0 -add_delay $port_inputs
set_output_delay -clock core_ports -max 360 -add_delay [get_ports in_ready]
set_output_delay -clock core_ports -min 0 -add_delay [get_ports in_ready]
set_false_path -from [get_clocks core_clk] -through $port_inputs -to [get_ports in_ready]
set_false_path -from [get_clocks core_ports] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks core_ports]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 150 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file views exist at one typical corner only, so their own delays get a 10% derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]
set l2_period [get_property [get_clocks l2_clk] period]
set core_outside [at_mean_arrival core_clk]
set l2_outside [at_mean_arrival l2_clk]

# INGRESS, CORE_CLK
set ingress_inputs [get_ports {in_valid in_data[*] in_trp[*] in_occ[*] in_cfg in_last}]
set_input_delay {*}$core_outside -max 360 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 360 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# RESULTS, L2_CLK
set_input_delay {*}$l2_outside -max 830 [get_ports res_ready]
set_input_delay {*}$l2_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$l2_outside -max 830 $result_outputs
set_output_delay {*}$l2_outside -min 0 $result_outputs

# SCAN
# The scan ports have no budget of their own. The tester gets a fifth of the clock period on each side,
# chains 0 to 14 on core_clk and chain 15 on l2_clk. scan_en is timed on core_clk alone, and its
# paths to the l2_clk flops are bounded with the FIFO crossings below.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set core_scan_budget [expr {0.2 * $core_period}]
set l2_scan_budget [expr {0.2 * $l2_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$l2_outside -max $l2_scan_budget [get_ports scan_in[15]]
set_input_delay {*}$l2_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$l2_outside -max $l2_scan_budget [get_ports scan_out[15]]
set_output_delay {*}$l2_outside -min 0 [get_ports scan_out[15]]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # Only the layout flow leaves scan_en free. Its paths into the l2_clk flops cross the clocks and are
    # bounded like the FIFO crossings. Both sign-off modes hold scan_en constant.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks l2_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks l2_clk]
}

# RESETS
# Both resets are asynchronous at the pins. Each is bounded at one period of its own clock, which covers
# its synchronizer's clear and the gates that drop in_ready and res_valid in the cycle the pin asserts.
# Release is retimed by the synchronizer, so there is no hold or removal requirement at the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $l2_period -ignore_clock_latency -from [get_ports l2_rst_n]
set_false_path -hold -from [get_ports l2_rst_n]

# CLOCK CROSSINGS
# The result FIFO passes Gray pointers and its flush handshake between the clocks through two-flop
# synchronizers. The path into each first stage is bounded at one core_clk period, so that the bits of
# a pointer arrive within one cycle of each other. Hold has no meaning between asynchronous clocks.
proc first_stages {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match u_result_fifo.*.stage1* [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "no synchronizer first stage on $clock in u_result_fifo" }
    return $found
}
set l2_first_stages [first_stages l2_clk]
set core_first_stages [first_stages core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $l2_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $l2_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks l2_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks l2_clk] -to $core_first_stages

# The packet storage is written on core_clk and read into res_data on l2_clk only after the write
# pointer has passed its synchronizer, at least two l2_clk edges after the write. The read is bounded
# like the pointers.
set result_data [get_cells u_result_fifo.res_data*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $result_data
set_false_path -hold -from [get_clocks core_clk] -to $result_data

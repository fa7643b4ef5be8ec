set side $::env(COMPARE_SIDE)
set clock_slew $::env(COMPARE_CLOCK_SLEW)
set data_slew $::env(COMPARE_DATA_SLEW)
set output_load $::env(COMPARE_LOAD)

# DESIGN
# The flat side reads the sign-off's layout, Liberty and SPEF of one corner. The model side reads the
# timing model alone, instantiated once in a wrapper with the block's ports.
foreach library $::env(COMPARE_LIBERTY) {
    read_liberty $library
}
if {$side eq "flat"} {
    foreach lef $::env(COMPARE_LEF) {
        read_lef $lef
    }
    read_def $::env(COMPARE_DEF)
} else {
    read_verilog $::env(COMPARE_WRAPPER)
    link_design $::env(COMPARE_TOP)
}
set_cmd_units -time ps -capacitance fF

# CLOCKS
# Both clocks are ideal at the ports and propagated from there, with no uncertainty, so that each figure
# is the block's own.
create_clock -name core_clk -period $::env(COMPARE_CORE_PERIOD) [get_ports core_clk]
create_clock -name l2_clk -period $::env(COMPARE_L2_PERIOD) [get_ports l2_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_operating_conditions -analysis_type on_chip_variation

# ENVIRONMENT
set ingress_inputs [get_ports {in_valid in_data[*] in_trp[*] in_occ[*] in_cfg in_last}]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_transition $clock_slew [get_ports {core_clk l2_clk}]
set_input_transition $data_slew $ingress_inputs
set_input_transition $data_slew [get_ports res_ready]
set_load $output_load [get_ports in_ready]
set_load $output_load $result_outputs

# DERATES
# Both sides get the functional constraints' 5% derate on cell and net delays, as a top applies it.
# The model carries the block's derates in its setup and hold arcs, and the top's derate reaches only
# its delay arcs. The macros' own derate has no counterpart on the model side.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "flat"} {
    set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28 */fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# PORTS
set_input_delay 0 -clock core_clk $ingress_inputs
set_output_delay 0 -clock core_clk [get_ports in_ready]
set_input_delay 0 -clock l2_clk [get_ports res_ready]
set_output_delay 0 -clock l2_clk $result_outputs

if {$side eq "flat"} {
    read_spef $::env(COMPARE_SPEF)
    report_parasitic_annotation
}

# REPORTS
set out [open $::env(COMPARE_REPORT) w]
proc measure {arc port args} {
    sta::redirect_string_begin
    report_checks {*}$args -digits 3 -fields {slew cap}
    set text [sta::redirect_string_end]
    puts $::out "== $arc $port"
    puts $::out $text
}
proc port_names {ports} {
    lsort -dictionary [lmap port $ports { get_full_name $port }]
}

# Port to port through the block, ahead of the false path that leaves the clocked arcs alone.
foreach input {in_cfg} {
    measure through_max $input -from [get_ports $input] -to [get_ports in_ready] -path_delay max
    measure through_min $input -from [get_ports $input] -to [get_ports in_ready] -path_delay min
}
set_false_path -from [get_ports in_cfg] -to [get_ports in_ready]

foreach port [port_names [concat $ingress_inputs [get_ports res_ready]]] {
    measure setup $port -from [get_ports $port] -path_delay max
    measure hold $port -from [get_ports $port] -path_delay min
}
foreach port [port_names [concat [get_ports in_ready] $result_outputs]] {
    measure output_max $port -to [get_ports $port] -path_delay max
    measure output_min $port -to [get_ports $port] -path_delay min
}
close $out

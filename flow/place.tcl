source flow/load.tcl
read_db $build/3_scan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# PORT GATE
# The in_ready port gate has about 70 ps from pin to pin at 1,228.8 MHz. Its cells keep the SLVT
# masters that the RTL gives them and its output drives the port buffer alone, because the repair
# inside timing-driven placement otherwise put a lower Vt on a gate cell and a buffer behind it.
set ready_gate [get_cells u_ingress.u_ready_gate.*]
set ready_logic [get_cells u_ingress.u_ready_gate.u_ready]
set ready_outputs [get_nets -of_objects [get_pins -of_objects $ready_logic -filter "direction == output"]]
set_dont_touch $ready_gate
set_dont_touch $ready_outputs

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options

source flow/scan_stitch.tcl
write_db $build/4_1_global.odb

# REPAIR AND LEGALIZATION
# Ports get buffers, and repair builds the trees of high-fanout nets such as scan_en.
estimate_parasitics -placement
# Held cells would keep their ports from getting a buffer, so the hold is lifted around buffer_ports.
unset_dont_touch $ready_gate
unset_dont_touch $ready_outputs
buffer_ports
# The port buffers of the gate's pins are sized up, which gave about 1.6 ps at placement.
foreach {port master} {in_cfg BUFx4f_ASAP7_75t_SL in_ready BUFx6f_ASAP7_75t_SL} {
    set port_buffer [get_cells -of_objects [get_nets -of_objects [get_ports $port]] -filter "ref_name =~ BUF*"]
    if {[llength $port_buffer] != 1} { error "no single port buffer on $port" }
    replace_cell $port_buffer $master
    set_dont_touch $port_buffer
}
set_dont_touch $ready_gate
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ready_logic -filter "direction == output"]]
repair_design

# The spare clusters are placed once the port and repair buffers stand, so that those count towards
# the cells that each cluster must reach.
source flow/spares.tcl

# Each data port keeps its buffer as the only cell on the port's net. Timing repair otherwise moves
# the in_ready port gate in front of the in_cfg buffer, and the port is then left without one.
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] in {core_clk l2_clk}} continue
    set_dont_touch [get_nets -of_objects $port]
}
detailed_placement
check_placement -verbose

source flow/flow_checks.tcl

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_design_area >> $reports/place_slack.rpt

# The operand read from the outermost bank pairs, TRP 0 in the west and TRP 7 in the east, to the
# operand registers of each lane, which hold 64 bits a lane.
set operand_report [open $reports/place_operand.rpt w]
close $operand_report
foreach trp {0 7} {
    set banks [lmap cell [get_cells g_trp*] {
        if {[get_property $cell ref_name] ne "fakeram7_128x64" || ![string match "g_trp?$trp?.*" [get_full_name $cell]]} continue
        set cell
    }]
    foreach lane {0 1} {
        set operands [lmap cell [all_registers -cells] {
            if {![regexp {^u_xbar\.operand_[ab]\[(\d+)\]} [get_full_name $cell] -> bit] || $bit / 64 != $lane} continue
            set cell
        }]
        if {![llength $banks] || ![llength $operands]} { error "no operand path from TRP $trp to lane $lane" }
        report_checks -path_delay max -from $banks -to $operands -format full_clock_expanded >> $reports/place_operand.rpt
    }
}

write_db $build/4_place.odb

# DEF has no soft partial blockage, so the density strips stay in the database only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_def $build/4_place.def

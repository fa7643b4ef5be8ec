set timing_corners {slow fast}
source flow/load.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fillers in every gap, so that each row is filled and the taps stay. Decap cells placed after
# routing could break spacing to the wires. All three Vt are offered, because a gap beside SLVT
# cells takes an SLVT filler.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build/8_final.odb

# DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches. DEF has no soft partial
# blockage, so the density strips stay in the database only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
write_def $build/8_final.def
write_verilog -remove_cells {FILLER*} $build/8_final.v

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/8_final.spef
}

# REPORTS
set summary [open $reports/final_slack.rpt w]
close $summary
foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/final_hold_$corner.rpt
}
report_worst_slack -max >> $reports/final_slack.rpt
report_tns -max >> $reports/final_slack.rpt
report_worst_slack -min >> $reports/final_slack.rpt
report_tns -min >> $reports/final_slack.rpt
report_design_area >> $reports/final_slack.rpt
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

source flow/repair_reports.tcl
report_repairs final

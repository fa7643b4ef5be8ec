set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Mapping is done at the slow corner, with every Vt offered.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The platform's barred cells, the scan flops that only the layout flow places, and
# DFFHQx4, whose output polarity has no SDFH twin for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# DESIGN
read_rtl -top tdoa {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# SLVT is priced at twice the default leakage share, so that it stays on the paths that need it.
set_layout_estimate -figures {leak_price 0.08}
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
read_sdc -read_dir /opt/signoff $::env(SDC_COMMON)

# The clock gates are instantiated in their wrapper and must stay even where an enable is constant.
# The in_ready port gate's cells stay as instantiated, so that in_cfg passes a single cell.
set_dont_touch [get_cells -hierarchical *u_icg*]
set_dont_touch [get_cells -hierarchical {*u_ready_gate*u_ready *u_ready_gate*u_cfg_copy}]
# The read selects of the gated delay ways stay as instantiated, so that their power is counted by name.
set_dont_touch [get_cells -hierarchical {*g_ways*u_select*}]

synthesize -effort medium
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/tdoa.v

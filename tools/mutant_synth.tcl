set out_dir [lindex $argv 0]
set stages_dir [lindex $argv 1]
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# DESIGN
# The mutated module is built alone, with the flow's register and polarity rules.
read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -effort low -stages $stages_dir
report_results
write_netlist $out_dir/$::env(MUTANT_TOP).v

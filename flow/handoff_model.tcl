set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set revision $::env(HANDOFF_NAME)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# One corner a session, because a model written with several corners loaded takes the slow
# clock-to-output into the fast one. The macros have a typical view only, derated in the SDC.
set process [string toupper $corner]
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $handoff/$revision.odb
read_sdc $::env(HANDOFF_MODEL_SDC)

# The model is written on the sign-off's extraction of this corner. The hand-off SPEF comes from
# another extractor, and a model written on it read hold at the ingress ports up to 5 ps short of flat
# sign-off timing at FF.
read_spef $::env(HANDOFF_MODEL_SPEF)
report_parasitic_annotation

# MODEL
write_timing_model -library_name ${revision}_$corner -cell_name $design $handoff/${revision}_$corner.lib

set handoff $::env(HANDOFF)
set revision $::env(HANDOFF_NAME)
set_thread_count $::env(NUM_CORES)
read_db $handoff/$revision.odb

# The platform has one set of extraction rules, so every corner's file holds the same parasitics. One
# file is still written for each corner, so that an integrator reads them by corner name. Extraction
# stops with an error on a short or an open, and no SPEF is written then.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $handoff/${revision}_$corner.spef
}

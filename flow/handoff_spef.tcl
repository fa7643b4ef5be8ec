set handoff $::env(HANDOFF)
set revision $::env(HANDOFF_NAME)
set_thread_count $::env(NUM_CORES)
read_db $handoff/$revision.odb

# The router's own extraction, the bad input of model_compare_case. It stops with an error on a short
# or an open.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $handoff/${revision}_$corner.spef
}

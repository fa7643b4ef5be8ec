set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF)/$::env(DESIGN_NAME).odb

# The platform's rules hold one RC model, so this one file serves every corner. Extraction stops with
# an error on a short or an open, and no SPEF is written then.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF)/$::env(DESIGN_NAME).spef

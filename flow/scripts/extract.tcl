# ---------------------------------------------------------------------------
# extract.tcl: SPEF of a routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# ============================================================================
# parasitics.tcl : extracted parasitics of one level's final layout
# ============================================================================
# The kit has one set of extraction rules, so the SS, TT and FF files are
# copies of this one extraction.

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_ODB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# ============================================================================
# final.tcl : pie_tile fill, parasitics and final reports
# ============================================================================

source flow/pie_tile/setup.tcl

read_asap7_views $libraries $corners
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement
global_connect

# The layout is saved ahead of extraction, which can drop the router's patches
save_stage $build final

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_stage $build final
report_stage $build final

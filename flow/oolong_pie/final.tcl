# ============================================================================
# final.tcl : oolong_pie row fill and timing of the routed top
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_clock.tcl

read_top_corners
read_db $build/eco.odb
set_asap7_wires

# Every row is filled, decap first, so that the taps keep their wells
filler_placement $fill_cells
global_connect
check_placement
save_stage $build final

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# The constraints follow the parasitics, as in sign-off, since the port
# budgets count from the register nearest the mean clk arrival on them
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_stage $build final
set clock_report [open $build/final.clock.rpt w]
with_output_to_variable figures { top_clock_figures $tile $tile_lib $sram }
puts $clock_report $figures
close $clock_report
puts $figures

# ============================================================================
# groute.tcl : pie_tile global route and repair on its wires
# ============================================================================

source flow/pie_tile/setup.tcl

read_asap7_views $libraries $corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Edits inside the incremental session are routed again at its end, so the
# other nets keep the routes that repair timed.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_clock_stage $build groute
report_stage $build groute
save_stage $build groute

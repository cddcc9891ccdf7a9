# ============================================================================
# route.tcl : oolong_pie detailed route
# ============================================================================

source flow/oolong_pie/setup.tcl

read_top_corners
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_asap7_wires
set_dont_use $dont_use

# The guides of the global route are made again from the same database
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion

lassign [split $signal_layers -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
detailed_route {*}$route_args -output_drc $build/route_drc.rpt -verbose 1

# Timing mended on the extracted wires, where the estimates of the global
# route left a few ends a few ps short. Row fill comes later and moves
# nothing, so a few ps in hand cover it.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_dont_use $hold_cells
source tools/top_route_repair.tcl
set_dont_use $hold_cells
global_connect
save_stage $build route

set report [open $build/route.rpt w]
puts $report "router violations [detailed_route_num_drvs]"
puts $report "wiring faults [check_wiring]"
close $report

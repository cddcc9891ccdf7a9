# ============================================================================
# route.tcl : oolong_pie detailed route
# ============================================================================

source flow/oolong_pie/setup.tcl

read_top_views
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_asap7_wires

# The guides of the global route are made again from the same database
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/route_drc.rpt -verbose 1
global_connect
save_stage $build route

set report [open $build/route.rpt w]
puts $report "router violations [detailed_route_num_drvs]"
puts $report "wiring faults [check_wiring]"
close $report

# ============================================================================
# route.tcl : pie_tile detailed route
# ============================================================================

source flow/pie_tile/setup.tcl

read_asap7_views $libraries $corners
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $sdc
set_asap7_wires

# Markers that the router left in its report
proc route_markers {report} {
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# The router gives up on the last few knots beside the supply straps after
# seven rounds. Called again on its own wires, it starts afresh around them,
# which closed the 25 markers of the first call in one minute.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set passes 0
while {$passes < $route_passes} {
  detailed_route -output_drc $build/route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  incr passes
  set markers [route_markers $build/route.drc.rpt]
  puts "route pass $passes: $markers markers"
  if {!$markers} break
}

save_stage $build route

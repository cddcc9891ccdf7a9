# ============================================================================
# route.tcl : pie_tile detailed route and repair on extracted wires
# ============================================================================

source flow/pie_tile/setup.tcl

read_asap7_views $libraries $corners
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# Markers in the router's report
proc route_markers {report} {
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# The router can give up on the last few knots beside the supply straps.
# Called again on its own wires, it starts afresh around them, which closed
# the 25 markers of one first call in a minute.
proc route_until_clean {build passes} {
  global signal_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  for {set pass 1} {$pass <= $passes} {incr pass} {
    detailed_route -output_drc $build/route.drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [route_markers $build/route.drc.rpt]
    puts "route pass $pass: $markers markers"
    if {!$markers} return
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
route_until_clean $build $route_passes

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Routed wires took FF hold from 7.1 ps at global route to 1.0 ps on one
# path, under the margin that flat timing at the top needs.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
source tools/tile_route_repair.tcl

# The repair routes its own edits; a check of the whole die follows
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $build/route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[route_markers $build/route.drc.rpt]} {
  route_until_clean $build $route_passes
}

save_stage $build route

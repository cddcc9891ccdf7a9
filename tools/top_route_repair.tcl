# ============================================================================
# top_route_repair.tcl : layout tool's repair of the routed top
# ============================================================================
# Sourced by flow/oolong_pie/route.tcl, which sets routed_setup,
# routed_hold and route_args. The tool extracts the routed wires, mends
# setup and hold under the margins and routes its own edits.
repair_routed_timing -setup_margin $routed_setup -hold_margin $routed_hold -route_args $route_args

# ============================================================================
# tile_route_repair.tcl : layout tool's repair of the routed tile
# ============================================================================
# Sourced by flow/pie_tile/route.tcl, which sets hold_margin and rules. The
# tool extracts the routed wires, mends hold under the margin and routes
# its own edits.
repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $rules"

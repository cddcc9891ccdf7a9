# ============================================================================
# top_tile_flipped.tcl : u_tile_0 mirrored, its pins away from the spine
# ============================================================================

[unfix u_tile_0] setOrient MX

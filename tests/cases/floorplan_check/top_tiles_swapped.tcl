# ============================================================================
# top_tiles_swapped.tcl : u_tile_1 and u_tile_2 swapped
# ============================================================================

set first  [unfix u_tile_1]
set second [unfix u_tile_2]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
$first setLocation $x2 $y2
$second setLocation $x1 $y1

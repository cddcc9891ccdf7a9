# ============================================================================
# tile_pin_on_east_edge.tcl : broadcast_valid moved to the east edge of the tile
# ============================================================================

set east [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name broadcast_valid -layer M4 -location [list [expr {$east - 0.25}] 80.0] -pin_size {0.5 0.024}

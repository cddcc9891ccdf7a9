# ============================================================================
# top_channel_wide.tcl : u_tile_3 and u_tile_7 moved 4 um east
# ============================================================================

foreach name {u_tile_3 u_tile_7} {
  set inst [unfix $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 4 * $dbu}] $y
}

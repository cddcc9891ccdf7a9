# ============================================================================
# tile_floorplan_crowded.tcl : about 500 um2 of buffers added to the tile floorplan
# ============================================================================

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
for {set index 0} {$index * $area < 500} {incr index} {
  odb::dbInst_create $block $master crowd_$index
}

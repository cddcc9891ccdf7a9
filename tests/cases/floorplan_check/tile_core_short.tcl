# ============================================================================
# tile_core_short.tcl : the top fifty rows of the tile removed
# ============================================================================

set rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
foreach item [lrange $rows 0 49] {
  odb::dbRow_destroy [lindex $item 0]
}

# ============================================================================
# top_cell_in_halo.tcl : a cell placed 0.5 um east of u_sum_sram_2
# ============================================================================

set box [[$block findInst u_sum_sram_2.u_ram] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 10 * $dbu}]

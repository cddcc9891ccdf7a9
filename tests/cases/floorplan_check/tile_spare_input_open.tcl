# ============================================================================
# tile_spare_input_open.tcl : one spare gate input cut from its tie cell
# ============================================================================

set inst [$block findInst spare_tile_0_0_nand0]
if {$inst eq "NULL"} { error "no spare_tile_0_0_nand0" }
[$inst findITerm A] disconnect

# ============================================================================
# gate_test_enable_low.tcl : test enable of one tile clock gate tied low
# ============================================================================

set gate ""
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} { set gate $inst; break }
}
if {$gate eq ""} { error "no clock gate in the tile" }
set low [odb::dbNet_create $block case_tie_low]
[[odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie] findITerm L] connect $low
reconnect [$gate findITerm SE] $low

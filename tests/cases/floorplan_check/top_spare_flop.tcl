# ============================================================================
# top_spare_flop.tcl : a flop added to one spare group
# ============================================================================

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] spare_top_0_0_flop]
if {$flop eq "NULL"} { error "no spare flop made" }
set base [$block findInst spare_top_0_0_buf]
if {$base eq "NULL"} { error "no spare_top_0_0_buf" }
$flop setLocation {*}[$base getLocation]
$flop setPlacementStatus PLACED

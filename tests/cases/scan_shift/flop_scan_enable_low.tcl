# ============================================================================
# flop_scan_enable_low.tcl : scan enable of one tile flop tied low
# ============================================================================

set low [odb::dbNet_create $block case_tie_low]
[[odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie] findITerm L] connect $low
reconnect [[lindex [scan_flops *] 100] findITerm SE] $low

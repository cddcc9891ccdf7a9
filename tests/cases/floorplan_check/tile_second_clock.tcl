# ============================================================================
# tile_second_clock.tcl : one tile flop clocked from a new port
# ============================================================================

set net  [odb::dbNet_create $block clk_other]
set port [odb::dbBTerm_create $net clk_other]
$port setIoType INPUT
reconnect [[lindex [scan_flops *] 0] findITerm CLK] $net

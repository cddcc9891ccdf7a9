# ============================================================================
# top_tile_pins_swapped.tcl : scan_in[4] and scan_in[5] of u_tile_2 swapped
# ============================================================================

set tile   [$block findInst u_tile_2]
set fourth [$tile findITerm {scan_in[4]}]
set fifth  [$tile findITerm {scan_in[5]}]
set net    [$fourth getNet]
reconnect $fourth [$fifth getNet]
reconnect $fifth $net

# ============================================================================
# top_flop_in_tile_chain.tcl : a top flop moved ahead of chain 0 of u_tile_0
# ============================================================================

foreach inst [scan_flops *] {
  if {![catch {unchain_flop $inst}]} break
}
set pin [[$block findInst u_tile_0] findITerm {scan_in[0]}]
[$inst findITerm SI] connect [$pin getNet]
reconnect $pin [output_net $inst]

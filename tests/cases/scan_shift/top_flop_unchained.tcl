# ============================================================================
# top_flop_unchained.tcl : one top flop taken out of its chain
# ============================================================================

foreach inst [scan_flops *] {
  if {![catch {unchain_flop $inst}]} break
}

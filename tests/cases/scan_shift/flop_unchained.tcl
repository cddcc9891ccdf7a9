# ============================================================================
# flop_unchained.tcl : one tile flop taken out of its chain
# ============================================================================

foreach inst [scan_flops *] {
  if {![catch {unchain_flop $inst}]} break
}

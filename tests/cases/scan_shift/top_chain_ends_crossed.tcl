# ============================================================================
# top_chain_ends_crossed.tcl : scan_out[65] and scan_out[66] of the top swapped
# ============================================================================

set first  [port_net {scan_out[65]}]
set second [port_net {scan_out[66]}]
reconnect [$block findBTerm {scan_out[65]}] $second
reconnect [$block findBTerm {scan_out[66]}] $first

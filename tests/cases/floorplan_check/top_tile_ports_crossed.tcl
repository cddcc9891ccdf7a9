# ============================================================================
# top_tile_ports_crossed.tcl : scan_in[9] and scan_in[10] of the top swapped
# ============================================================================

set first  [port_net {scan_in[9]}]
set second [port_net {scan_in[10]}]
reconnect [$block findBTerm {scan_in[9]}] $second
reconnect [$block findBTerm {scan_in[10]}] $first

# ============================================================================
# chain_ends_crossed.tcl : scan_out[2] and scan_out[3] of the tile swapped
# ============================================================================

set second [port_net {scan_out[2]}]
set third  [port_net {scan_out[3]}]
reconnect [$block findBTerm {scan_out[2]}] $third
reconnect [$block findBTerm {scan_out[3]}] $second

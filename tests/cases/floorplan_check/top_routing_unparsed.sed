# ============================================================================
# top_routing_unparsed.sed : top routing layers given by a command
# ============================================================================

$a set_routing_layers -signal [top_signal_layers]

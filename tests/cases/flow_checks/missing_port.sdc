# ============================================================================
# missing_port.sdc : flow constraints plus one port the tile lacks
# ============================================================================

source constraints/pie_tile.flow.sdc
set_input_delay 100.0 -clock clk [get_ports broadcast_parity]

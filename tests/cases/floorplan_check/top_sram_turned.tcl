# ============================================================================
# top_sram_turned.tcl : u_atom_sram_1 mirrored, its pins away from its pair
# ============================================================================

[unfix u_atom_sram_1.u_ram] setOrient MY

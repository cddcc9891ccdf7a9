# ============================================================================
# top_srams_swapped.tcl : u_atom_sram_0 and u_sum_sram_3 swapped
# ============================================================================

set first  [unfix u_atom_sram_0.u_ram]
set second [unfix u_sum_sram_3.u_ram]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
set orient1 [$first getOrient]
$first setOrient [$second getOrient]
$second setOrient $orient1
$first setLocation $x2 $y2
$second setLocation $x1 $y1

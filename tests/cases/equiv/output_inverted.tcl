# ============================================================================
# output_inverted.tcl : one cell of the force datapath with inverted output
# ============================================================================

# The cell that drives one bit of the stage-12 force register keeps its
# inputs, and an inverter between it and its loads flips what they see.
set block  [ord::get_db_block]
set flop   [$block findInst {u_full_pipeline.s12_force[1][20]$_DFF_P_}]
if {$flop eq "NULL"} { error "no flop u_full_pipeline.s12_force\[1\]\[20\]" }
set net    [[$flop findITerm D] getNet]
set output ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set output $iterm }
}
if {$output eq ""} { error "[$net getName] has no driver" }

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] planted_inverter]
set inner    [odb::dbNet_create $block planted_inner]
$output disconnect
$output connect $inner
[$inverter findITerm A] connect $inner
[$inverter findITerm Y] connect $net
puts "planted: output of [[$output getInst] getName] ([[[$output getInst] getMaster] getName]) inverted"

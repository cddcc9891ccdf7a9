# ============================================================================
# near_count_flipped.tcl : one near-count register bit taken inverted
# ============================================================================

# The cell that drives the D pin of one bit of the near-pair count keeps its
# inputs, and an inverter between it and the register flips what it stores.
# The database keeps the escapes of the DEF's names, so they are dropped
# before the name is compared.
set block [ord::get_db_block]
set flop  ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_near_counter.near_count\[1\]*} $name] && [$inst findITerm D] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} { error "no register of u_near_counter.near_count\[1\]" }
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
puts "planted: D of [$flop getName] inverted behind [[$output getInst] getName]"

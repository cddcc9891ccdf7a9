# ============================================================================
# netlist.tcl : logic netlist of a saved layout stage
# ============================================================================

read_db $::env(FLOW_ODB)

# ----------------------------------------------------------------------------
# Cells without function
# ----------------------------------------------------------------------------
# Taps, fill and decaps have supply pins only
set block    [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $master }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr dropped }
}
puts "netlist: [llength [$block getInsts]] cells, $dropped without signal pins dropped ([join $physical { }])"
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)

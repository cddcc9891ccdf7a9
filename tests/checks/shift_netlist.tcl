# ============================================================================
# shift_netlist.tcl : tile netlist cut to its scan and clock paths
# ============================================================================
# With scan_en at 1 a flop takes SI and a clock gate passes the clock, so the
# copy keeps every flop and clock gate and only the cells that feed their
# SI, SE and CLK pins or a scan_out port. D pins and clock-gate enables are
# tied low. A flop or gate whose SE is not at 1 then takes a 0 in place of
# the pattern, and the shift fails.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells kept
# ----------------------------------------------------------------------------
proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![is_gate $inst]}
}

proc shift_pins {inst} {
  if {[is_gate $inst]} { return {CLK SE} }
  return {SI SE CLK}
}

set keep [dict create]
set todo {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] && ![is_gate $inst]} continue
  dict set keep [$inst getName] 1
  foreach pin [shift_pins $inst] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend todo [$bterm getNet]
  }
}

# Back from each net to its driver, and on through the driver's inputs
for {set index 0} {$index < [llength $todo]} {incr index} {
  set net [lindex $todo $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $keep [$inst getName]]} continue
    dict set keep [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
    }
  }
}

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------
set low  [odb::dbNet_create $block shift_tie_low]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] shift_tie]
[$tie findITerm L] connect $low

set removed 0
set tied    0
foreach inst [$block getInsts] {
  if {$inst eq $tie} continue
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  if {![is_sequential $inst] && ![is_gate $inst]} continue
  set pins [shift_pins $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in $pins} continue
    $iterm disconnect
    $iterm connect $low
    incr tied
  }
}
puts "shift netlist: [dict size $keep] cells kept, $removed removed, $tied pins tied low"

write_verilog $::env(CHECK_NETLIST)

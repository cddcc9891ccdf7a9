# ============================================================================
# shift_netlist.tcl : netlist of one level cut to its scan and clock paths
# ============================================================================
# With scan_en at 1 a flop takes SI and a clock gate passes the clock, so the
# copy keeps every flop and clock gate and only the cells that feed their
# SI, SE and CLK pins or a scan_out port. D pins and clock-gate enables are
# tied low. A flop or gate whose SE is not at 1 then takes a 0 in place of
# the pattern, and the shift fails. At the top each tile instance is kept
# with its clock, test and scan pins, and its other inputs are tied low.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(CHECK_TILE_LEF)]} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(CHECK_TILE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells kept
# ----------------------------------------------------------------------------
set tile_pins {clk scan_en test_mode scan_in*}

proc is_tile {inst} {
  expr {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"}
}

proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![is_gate $inst]}
}

proc is_shift_pin {inst pin} {
  if {[is_tile $inst]} {
    foreach pattern $::tile_pins {
      if {[string match $pattern $pin]} { return 1 }
    }
    return 0
  }
  if {[is_gate $inst]} { return [expr {$pin in {CLK SE}}] }
  expr {$pin in {SI SE CLK}}
}

set keep [dict create]
set todo {}
set tiles 0
foreach inst [$block getInsts] {
  if {![is_sequential $inst] && ![is_gate $inst] && ![is_tile $inst]} continue
  if {[is_tile $inst]} { incr tiles }
  dict set keep [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_shift_pin $inst [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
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
  if {![is_sequential $inst] && ![is_gate $inst] && ![is_tile $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_shift_pin $inst [[$iterm getMTerm] getName]]} continue
    $iterm disconnect
    $iterm connect $low
    incr tied
  }
}
puts "shift netlist: [dict size $keep] cells kept ($tiles tiles), $removed removed, $tied pins tied low"

write_verilog $::env(CHECK_NETLIST)

# ============================================================================
# plant_fault.tcl : copy of a DEF with one planted fault
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$::env(CASE_LEVEL) eq "top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(CHECK_TILE_LEF)
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers for the cases
# ----------------------------------------------------------------------------
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  $port getNet
}

# SI pin of the first flop of the chain on a scan_in port
proc chain_head {port} {
  set net [port_net $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[single_input [$iterm getInst]]} { set next [output_net [$iterm getInst]] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no flop behind $port"
}

# Output net of the last flop of the chain on a scan_out port
proc chain_tail {port} {
  set net [port_net $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm SI] ne "NULL"} { return $net }
    if {![single_input $driver]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  error "no flop before $port"
}

proc reconnect {term net} {
  $term disconnect
  $term connect $net
}

proc scan_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no scan flop matches $pattern" }
  return $found
}

# Chain "from" runs on into chain "into", whose ports are left joined
proc splice_chains {from into} {
  set tail [chain_tail "scan_out\[$from\]"]
  set head [chain_head "scan_in\[$into\]"]
  set end  [chain_tail "scan_out\[$into\]"]
  reconnect $head $tail
  reconnect [[ord::get_db_block] findBTerm "scan_out\[$from\]"] $end
  reconnect [[ord::get_db_block] findBTerm "scan_out\[$into\]"] [port_net "scan_in\[$into\]"]
}

# A flop taken out of its chain, its neighbours joined. The next flop's SI
# must hang on the flop's output itself.
proc unchain_flop {inst} {
  set input [[$inst findITerm SI] getNet]
  set next  {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
  }
  if {[llength $next] != 1} { error "[$inst getName] feeds [llength $next] SI pins" }
  reconnect [lindex $next 0] $input
  [$inst findITerm SI] disconnect
}

# A pin's shape moved to another layer, where it stays
proc move_pin_layer {name layer} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$corners
  $bpin setPlacementStatus FIRM
}

# Blocks are fixed, and only a placed block may move
proc unfix {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setPlacementStatus PLACED
  return $inst
}

proc box_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
source $::env(CASE_SCRIPT)
write_def $::env(CASE_OUT)

# ============================================================================
# top_floorplan.tcl : queries and geometry for the top floorplan
# ============================================================================

# Width and height of a master in microns
proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "top: no master $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# A length rounded to the nearest step, or up to the next one
proc top_snap {value step} {
  expr {$step * round($value / $step)}
}

proc top_snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

# Instances of a master whose names match a pattern, as {name capture..},
# sorted by name. Every instance of the master must match.
proc top_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    set match [regexp -inline -- $pattern $name]
    if {![llength $match]} { error "top: $name ($master) does not match $pattern" }
    lappend found [list $name {*}[lrange $match 1 end]]
  }
  if {![llength $found]} { error "top: no instance of $master" }
  lsort -dictionary -index 0 $found
}

# Routing blockages over a block on the given layers, but for a strip along
# the edge that holds its pins. The strip is as deep as the deepest pin and
# a micron more.
proc top_block_routes {inst layers} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$inst getBBox]

  set depth 0
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [$term getBBox]
    set depth [expr {max($depth, min([$pin yMax] - [$box yMin], [$box yMax] - [$pin yMin]))}]
  }
  set depth [expr {$depth + $dbu}]

  set south [expr {[$box yMin] + $depth}]
  set north [$box yMax]
  if {[$inst getOrient] in {MX R180}} {
    set south [$box yMin]
    set north [expr {[$box yMax] - $depth}]
  }
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $south [$box xMax] $north
  }
}

# Names of the ports that match the patterns; a pattern that matches none
# is an error
proc top_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { error "top: no port matches $pattern" }
    lappend names {*}[lmap port $ports { get_name $port }]
  }
  return $names
}

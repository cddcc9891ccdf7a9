# ============================================================================
# handoff_link.tcl : one level's hand-off LEF, Liberty and netlist linked
# ============================================================================

set level   $::env(CHECK_LEVEL)
set corner  $::env(CHECK_CORNER)
set lower   [string tolower $corner]
set handoff $::env(CHECK_HANDOFF)
set folder  $handoff/$level
set lines   {}

proc needed {file} {
  if {![file isfile $file] || [file size $file] == 0} { error "missing $file" }
  return $file
}

# ----------------------------------------------------------------------------
# Kit views and, at the top, the SRAM's and the tile's hand-off views
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach {kind date} $dates {
    set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $vt_names $flavour]_${corner}_nldm_$date
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}
if {$level eq "oolong_pie"} {
  read_lef     $platform/lef/fakeram_256x128.lef
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_lef     [needed $handoff/pie_tile/pie_tile.lef]
  read_liberty [needed $handoff/pie_tile/pie_tile_$lower.lib]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_verilog [needed $folder/$level.v]
link_design $level
set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] in {VDD VSS}} continue
  dict set ports [get_full_name $port] [get_property $port direction]
}
lappend lines "ports [dict size $ports]"

set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { dict incr instances $master }
  if {[get_lib_cells -quiet */$master] eq ""} { error "[$inst getName] ($master) has no Liberty view" }
}
dict for {master count} $instances { lappend lines "block $master $count" }

# Tile pins that the top wires to anything, for the pin order check
if {[info exists ::env(CHECK_CONNECTIONS)]} {
  set out [open $::env(CHECK_CONNECTIONS) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pie_tile"} continue
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set net   [$term getNet]
      set state open
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set state wired }
      puts $out "[$inst getName] [[$term getMTerm] getName] $state"
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# The level's own abstract and timing view
# ----------------------------------------------------------------------------
# Read once the netlist is linked, so that the view of the level does not
# stand in for its module. Each pin is listed with its direction.
read_lef [needed $folder/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "no macro $level in $folder/$level.lef" }
set lef_pins {}
set off_edge {}
set top_level 0
set top_layer none
set supplies {}
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes { dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1 }
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  foreach box $boxes {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      set top_level [[$box getTechLayer] getRoutingLevel]
      set top_layer [[$box getTechLayer] getName]
    }
    if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
      lappend off_edge [$mterm getName]
    }
  }
}
set blocked {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "ROUTING"} { dict set blocked [[$box getTechLayer] getName] 1 }
}
lappend lines "edges [llength $off_edge] [lrange $off_edge 0 4]"
lappend lines "top_layer $top_layer"
dict for {net layers} $supplies { lappend lines "supply $net [lsort [dict keys $layers]]" }
lappend lines "blocked [dict keys $blocked]"

read_liberty [needed $folder/${level}_$lower.lib]
set library [get_libs -quiet ${level}_$lower]
if {$library eq ""} { error "$folder/${level}_$lower.lib holds no library ${level}_$lower" }
set lib_pins {}
foreach pin [get_lib_pins ${level}_$lower/$level/*] {
  dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}

# Port, LEF and Liberty disagreements, up to five of each kind
foreach {view pins} [list lef $lef_pins liberty $lib_pins] {
  set faults {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend faults "$name [dict get $pins $name], not $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} { lappend faults "$name not a port" }
  }
  lappend lines "$view [dict size $pins] [llength $faults] [lrange $faults 0 4]"
}

# The report is written whole or not at all
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report

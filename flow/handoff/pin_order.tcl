# ============================================================================
# pin_order.tcl : pie_tile pin order from its routed abstract
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_LEF)

set master [[ord::get_db] findMaster pie_tile]
if {$master eq "NULL"} { error "pin order: no pie_tile in $::env(FLOW_LEF)" }
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
# Edge, layer and offset of each signal pin
# ----------------------------------------------------------------------------
# The offset is the centre of the pin along its edge, from the tile's origin:
# x on the south and north edges, y on the east and west edges.
set rows {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name  [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} { error "pin order: $name has [llength $boxes] shapes, not one" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == 0} {
    lappend rows [list $name south 0 $x [$box getTechLayer]]
  } elseif {[$box xMax] == $width} {
    lappend rows [list $name east 1 $y [$box getTechLayer]]
  } elseif {[$box yMax] == $height} {
    lappend rows [list $name north 2 $x [$box getTechLayer]]
  } elseif {[$box xMin] == 0} {
    lappend rows [list $name west 3 $y [$box getTechLayer]]
  } else {
    error "pin order: $name touches no edge of pie_tile"
  }
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
# Edges counterclockwise from the south, each in order of its offset
set out [open $::env(FLOW_PINS) w]
puts $out "pin,edge,layer,offset_um"
foreach row [lsort -real -index 3 [lsort -integer -index 2 $rows]] {
  lassign $row name edge rank offset layer
  puts $out [format "%s,%s,%s,%.3f" $name $edge [$layer getName] [expr {$offset / $dbu}]]
}
close $out
puts "pin order: [llength $rows] pins of pie_tile in $::env(FLOW_PINS)"

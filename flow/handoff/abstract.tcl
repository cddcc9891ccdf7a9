# ============================================================================
# abstract.tcl : oolong_pie abstract from its final layout
# ============================================================================

source flow/oolong_pie/setup.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set written $::env(FLOW_WORK)/$design.written.lef
write_abstract_lef -bloat_occupied_layers $written

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------
# The writer blocks every layer in use, the M8 and M9 straps of the grid too,
# which would cover the M9 supply pins. Above the top signal layer only the
# grid is drawn, so those layers lose their blockage and each of their straps
# becomes a shape of its rail's pin.
set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
    lappend supply_layers [$layer getName]
  }
}

array set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[$block findBTerm [$net getName]] eq "NULL"} { error "abstract: supply net [$net getName] has no pin" }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
      lappend straps([$net getName],[[$box getTechLayer] getName]) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $supply_layers} {
        error "abstract: signal pin [$term getName] lies above the signal layers"
      }
    }
  }
}

# Each pin's shapes stay as written, so only the straps that are no pin yet
# are added: those already on the pin's own layer are left alone.
set in  [open $written]
set out [open $::env(FLOW_LEF) w]
set pin ""
set section ""
set dropping 0
foreach line [split [string trimright [read $in] \n] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    set pin_layers {}
  } elseif {[regexp {^  OBS$} $line]} {
    set section obs
  } elseif {[regexp {^  END( |$)} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    set dropping [expr {$layer in $supply_layers}]
  } elseif {$section ne "obs"} {
    set dropping 0
  }
  if {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    lappend pin_layers $layer
  }
  if {$section eq "pin" && [regexp {^    END$} $line]} {
    foreach layer $supply_layers {
      if {$layer in $pin_layers || ![info exists straps($pin,$layer)]} continue
      puts $out "      LAYER $layer ;"
      puts $out [join $straps($pin,$layer) \n]
    }
  }
  if {!$dropping} { puts $out $line }
}
close $in
close $out

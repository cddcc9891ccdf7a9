# ============================================================================
# checks.tcl : constraint and layout checks that stop a flow
# ============================================================================
# Each returns a list of faults, empty when clean.

# Objects that a constraint file names and the design lacks
proc check_sdc_reads {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  set faults {}
  foreach line [split $text \n] {
    if {[regexp {^\[WARNING STA-\d+\].* not found} $line]} {
      lappend faults "sdc: $line"
    }
  }
  return $faults
}

# Outputs and data pins that no constraint reaches
proc check_unconstrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  puts -nonewline $text
  set faults {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      lappend faults "timing: $line"
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend faults "timing: unconstrained $pin"
    } else {
      set listing 0
    }
  }
  return $faults
}

# Blocks outside the core, off the manufacturing grid, or on one another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "macro: $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "macro: $name is off the $grid grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro: $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  return $faults
}

# Supply pins off a net of their kind, and grids in more than one piece
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set kind [$term getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL"} {
        lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "supply: $net grid: $message"
    }
  }
  return $faults
}

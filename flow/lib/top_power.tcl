# ============================================================================
# top_power.tcl : bump pattern, group straps and drop analysis of the top
# ============================================================================

# Lower left VDD bump. The bumps of both rails stand on a grid of half the
# pitch, VDD and VSS by turns in each row and column, and that grid is
# centred on the die, so that neither rail loses a row or column at an edge.
proc top_bump_origin {pitch pad} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {$pitch / 2}]
  set origin {}
  foreach size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] {
    set count [expr {floor(($size - $pad) / $step)}]
    lappend origin [expr {($size - $count * $step) / 2}]
  }
  return $origin
}

# Bump centres of one rail inside the die, as {x y} pairs
proc top_bumps {net pitch pad} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  lassign [top_bump_origin $pitch $pad] x0 y0
  if {$net eq "VSS"} {
    set x0 [expr {$x0 + $pitch / 2}]
    set y0 [expr {$y0 + $pitch / 2}]
  }
  set bumps {}
  for {set x $x0} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      lappend bumps [list $x $y]
    }
  }
  return $bumps
}

# Voltage-source file for analyze_power_grid: one square pad of the given
# size at each bump, which feeds every node of the top layer under it
proc top_write_sources {file net volts pitch pad} {
  set out [open $file w]
  foreach bump [top_bumps $net $pitch $pad] {
    lassign $bump x y
    puts $out [format "%.3f, %.3f, %.3f, %.4f" $x $y $pad $volts]
  }
  close $out
  llength [top_bumps $net $pitch $pad]
}

# Core extent of the SRAM groups as {name west east south north} in microns:
# the SRAMs whose names share the group word
proc top_sram_groups {master pattern} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set groups {}
  foreach entry [top_instances $master $pattern] {
    set group [lindex $entry 1]
    set box [[$block findInst [lindex $entry 0]] getBBox]
    set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] west east south north
      set edges [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}] \
                      [expr {min($south, [$box yMin])}] [expr {max($north, [$box yMax])}]]
    }
    dict set groups $group $edges
  }
  set result {}
  dict for {group edges} $groups {
    lappend result [list $group {*}[lmap edge $edges { expr {double($edge) / $dbu} }]]
  }
  return $result
}

# Worst drop over the whole grid and within each SRAM group, read from the
# voltage file of analyze_power_grid, in mV and percent of the supply
proc top_drop_summary {file nominal supply groups} {
  set in [open $file]
  gets $in header
  set columns [split [string map {" " ""} $header] ,]
  set at_x [lsearch -nocase $columns xlocation]
  set at_y [lsearch -nocase $columns ylocation]
  set at_v [lsearch -nocase $columns voltage]
  if {$at_x < 0 || $at_y < 0 || $at_v < 0} { error "top: no x, y or voltage column in $file" }

  set worst [dict create all {0.0 0 0}]
  foreach group $groups { dict set worst [lindex $group 0] {0.0 0 0} }
  set count 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set x [lindex $fields $at_x]
    set y [lindex $fields $at_y]
    set drop [expr {abs($nominal - [lindex $fields $at_v])}]
    incr count
    set keys [list all]
    foreach group $groups {
      lassign $group name west east south north
      if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} { lappend keys $name }
    }
    foreach key $keys {
      if {$drop > [lindex [dict get $worst $key] 0]} { dict set worst $key [list $drop $x $y] }
    }
  }
  close $in
  if {!$count} { error "top: $file holds no voltage" }

  set lines {}
  dict for {key value} $worst {
    lassign $value drop x y
    lappend lines [format "worst drop %-5s %6.2f mV %5.2f%% at (%.1f, %.1f)" \
      $key [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $x $y]
  }
  return $lines
}

# Feed points for the sign-off drop analysis, as a TOML [power] table: every
# 2 um along each strap of the rail on the top layer that a pad covers
proc top_write_signoff_sources {file nets layer pitch pad} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set half  [expr {$pad / 2}]
  set out   [open $file w]
  puts $out "\[power\]"
  foreach net $nets {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                             [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    set points {}
    foreach bump [top_bumps $net $pitch $pad] {
      lassign $bump x y
      foreach strap $straps {
        lassign $strap west east south north
        set middle [expr {($west + $east) / 2}]
        if {abs($middle - $x) > $half || $south > $y - $half || $north < $y + $half} continue
        for {set at [expr {$y - $half + 1}]} {$at < $y + $half} {set at [expr {$at + 2}]} {
          lappend points [format {["%s", %.3f, %.3f]} $layer $middle $at]
        }
      }
    }
    if {![llength $points]} { error "top: no $layer strap of $net under a bump" }
    puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  }
  close $out
}

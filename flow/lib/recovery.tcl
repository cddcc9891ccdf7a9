# ============================================================================
# recovery.tcl : power recovery on a routed block by threshold voltage
# ============================================================================
# Procedures of the ECO stages of both levels. The stage sets, before it
# sources this file: block, power_corner (the corner that prices a swap),
# setup_scene and hold_scene (the scenes of the slow and fast corners),
# setup_floor (the setup slack in ps that every swap keeps), hold_margin,
# and clock_cells (from clock_tree_cells), which no swap touches.

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Total power of each group is the fourth figure of its line, in watts
proc design_figures {} {
  global power_corner setup_scene hold_scene
  with_output_to_variable text { report_power -corner [string tolower $power_corner] -digits 4 }
  set figures [dict create \
    setup_ss [worst_slack -max -scene $setup_scene] \
    hold_ff  [worst_slack -min -scene $hold_scene] \
    hold_all [worst_slack -min]]
  foreach group {Sequential Combinational Clock Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
      error "eco: report_power has no line for $group"
    }
    dict set figures power_[string tolower $group] $total
  }
  return $figures
}

proc print_figures {label figures} {
  puts [format "eco: %-10s setup ss %6.1f ps  hold ff %6.1f ps  power tt %.3f mW (sequential %.3f, combinational %.3f, clock %.3f)" \
    $label [dict get $figures setup_ss] [dict get $figures hold_ff] \
    [expr {1e3 * [dict get $figures power_total]}] [expr {1e3 * [dict get $figures power_sequential]}] \
    [expr {1e3 * [dict get $figures power_combinational]}] [expr {1e3 * [dict get $figures power_clock]}]]
}

# ----------------------------------------------------------------------------
# Cells that stay
# ----------------------------------------------------------------------------
# The tree and its gates are found from the clock ports: every cell that
# passes the clock on, up to the registers' clock pins. A macro or a
# hardened block ends the walk like a register.
proc clock_tree_cells {ports} {
  global block
  set cells {}
  set nets [lmap port $ports { [$block findBTerm $port] getNet }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $cells $name]} continue
      set cell [sta::find_instance $name]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
      if {[[$inst getMaster] getType] ne "CORE"} continue
      dict set cells $name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $cells
}

proc may_change {inst} {
  global clock_cells
  set name [$inst getName]
  expr {![dict exists $clock_cells $name] && ![$inst isDoNotTouch]
        && ![string match spare_* $name] && [[$inst getMaster] getType] eq "CORE"}
}

# ----------------------------------------------------------------------------
# Trial swaps
# ----------------------------------------------------------------------------
# Worst setup or hold slack over the pins of a cell, in ps
proc cell_slack {cell side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A swap changes the cell's own power, its drivers' switching power through
# its input load, and its loads' internal power through its slew. Each
# swap is judged on that group at TT, not on leakage alone. Nets of over 32
# loads (scan enable, reset) are left out of the group, since one swap
# barely moves their power.
proc cell_group {cell} {
  set group [list $cell]
  foreach net [get_nets -of_objects $cell] {
    set pins [get_pins -of_objects $net]
    if {[llength $pins] > 33} continue
    lappend group {*}[get_cells -of_objects $pins]
  }
  return $group
}

# The report escapes the brackets of bus names
proc group_power {groups} {
  global power_corner
  set cells [concat {*}[dict values $groups]]
  with_output_to_variable text {
    report_power -corner [string tolower $power_corner] -instances $cells -digits 4
  }
  set power {}
  foreach {line total name} [regexp -all -inline -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $text] {
    if {[string is double -strict $total]} { dict set power [regsub -all {\\(.)} $name {\1}] $total }
  }
  set sums {}
  dict for {name group} $groups {
    set sum 0.0
    foreach cell $group { set sum [expr {$sum + [dict get $power [get_full_name $cell]]}] }
    dict set sums $name $sum
  }
  return $sums
}

# Takes changed cells back to their old masters until setup at SS and hold
# are met again. A slower cell also slows paths that only pass beside it,
# through the slew of a shared load, so when no changed cell fails on its
# own pins, those within a widening band above the floor go back as well.
proc take_back {old_masters hold_floor} {
  global setup_floor setup_scene
  set undone {}
  set band 0.0
  while {[worst_slack -max -scene $setup_scene] < $setup_floor || [worst_slack -min] < $hold_floor} {
    if {[dict size $undone] == [dict size $old_masters]} {
      error "eco: timing not met with every change taken back"
    }
    set count 0
    dict for {name master} $old_masters {
      if {[dict exists $undone $name]} continue
      set cell [sta::find_instance $name]
      if {[cell_slack $cell max] < $setup_floor + $band || [cell_slack $cell min] < $hold_floor} {
        replace_cell $cell $master
        dict set undone $name 1
        incr count
      }
    }
    if {!$count} { set band [expr {$band + 5.0}] }
  }
  return [dict keys $undone]
}

# Swaps each {cell master} of a batch, then takes back those that broke the
# setup floor or the hold margin, or raised their group's power.
proc try_batch {swaps} {
  global hold_margin
  set groups {}
  set old_masters {}
  foreach {cell master} $swaps {
    set name [get_full_name $cell]
    dict set groups $name [cell_group $cell]
    dict set old_masters $name [get_property $cell ref_name]
  }
  set power_before [group_power $groups]
  set hold_floor [expr {min($hold_margin, [worst_slack -min])}]
  foreach {cell master} $swaps { replace_cell $cell $master }

  set timing_undone [take_back $old_masters $hold_floor]
  foreach name $timing_undone { dict unset groups $name }

  set power_after [group_power $groups]
  set done {}
  set power_undone 0
  dict for {name group} $groups {
    if {[dict get $power_after $name] > [dict get $power_before $name]} {
      replace_cell [sta::find_instance $name] [dict get $old_masters $name]
      incr power_undone
    } else {
      lappend done $name
    }
  }
  return [list $done [llength $timing_undone] $power_undone]
}

# Each threshold takes the cells that still have that much setup slack and
# have not been tried; a cell that was taken back is not tried again.
proc recover {label candidates thresholds} {
  global setup_scene
  set tried {}
  set changed {}
  foreach threshold $thresholds {
    set swaps {}
    foreach {name master} $candidates {
      if {[dict exists $tried $name]} continue
      set cell [sta::find_instance $name]
      if {[cell_slack $cell max] < $threshold} continue
      lappend swaps $cell $master
      dict set tried $name 1
    }
    if {![llength $swaps]} continue
    lassign [try_batch $swaps] done timing_undone power_undone
    lappend changed {*}$done
    puts [format "eco: %s at %3d ps slack: %5d tried %5d kept %4d undone for timing %4d for power  setup ss %.1f" \
      $label $threshold [expr {[llength $swaps] / 2}] [llength $done] $timing_undone $power_undone \
      [worst_slack -max -scene $setup_scene]]
  }
  return $changed
}

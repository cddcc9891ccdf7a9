# ============================================================================
# eco.tcl : pie_tile power recovery on the routed tile
# ============================================================================

source flow/pie_tile/setup.tcl

set power_corner TT
read_asap7_views $libraries [concat $corners $power_corner]
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
lassign [split $signal_layers -] bottom_layer top_layer

# The routed tile's own parasitics, as the final stage will extract them
extract_parasitics -ext_model_file $rules
write_spef $build/route.spef
foreach corner [string tolower [concat $corners $power_corner]] {
  read_spef -corner $corner $build/route.spef
}

# ----------------------------------------------------------------------------
# Recovery settings
# ----------------------------------------------------------------------------
# Swaps keep 6 ps of setup at SS, a picosecond above the 5 ps that the
# tile's final timing must keep.
set setup_floor     6.0
set setup_required  5.0
set vt_thresholds   {150 100 60 40 25 15 10}

# Power is estimated at TT from the clock and the default input activity.
# The test inputs are held quiet, as in the functional mode.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Total power of each group is the fourth figure of its line, in watts
proc design_figures {} {
  global power_corner
  with_output_to_variable text { report_power -corner [string tolower $power_corner] -digits 4 }
  set figures [dict create \
    setup_ss [worst_slack -max -scene ss] \
    hold_ff  [worst_slack -min -scene ff] \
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

set before [design_figures]
print_figures before $before

# ----------------------------------------------------------------------------
# Cells that stay
# ----------------------------------------------------------------------------
# The tree and its gates are found from the clock port: every cell that
# passes the clock on, up to the registers' clock pins.
proc clock_tree_cells {} {
  global block
  set cells {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $cells $name]} continue
      set cell [sta::find_instance $name]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
      dict set cells $name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $cells
}

set clock_cells [clock_tree_cells]
puts "eco: [dict size $clock_cells] clock tree cells held"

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
  global setup_floor
  set undone {}
  set band 0.0
  while {[worst_slack -max -scene ss] < $setup_floor || [worst_slack -min] < $hold_floor} {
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
      [worst_slack -max -scene ss]]
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
# SLVT cells go to their LVT twin, which has the same footprint and pins, so
# no wire changes. Sizes stay: stepping buffers down as well saved another
# 0.02 mW of the TT estimate in a trial, and routing their 2,381 nets again
# took FF hold to 3.1 ps.
set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}

set lvt_twins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || ![may_change $inst]} continue
  set twin [regsub {_SL$} $master _L]
  if {[get_lib_cells -quiet */$twin] eq ""} continue
  lappend lvt_twins [$inst getName] $twin
}
puts "eco: [expr {[llength $lvt_twins] / 2}] SLVT cells may take LVT"
set vt_swapped [recover "lvt" $lvt_twins $vt_thresholds]
print_figures "vt swap" [design_figures]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The swaps are held to the hold margin, so this repair runs only if hold
# still reads under it. Its cells are legalized with every other cell
# locked, and the nets on their pins are routed again.
set hold_repaired [expr {[worst_slack -min] < $hold_margin}]
set moved   {}
set touched {}
set markers 0
set taken_back {}
if {$hold_repaired} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental -allow_congestion
  set base_masters {}
  foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  foreach inst $held { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $moved] cells placed, [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion

  for {set pass 1} {$pass <= $route_passes} {incr pass} {
    detailed_route -output_drc $build/eco.drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set in [open $build/eco.drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $in]]
    close $in
    puts "eco: route pass $pass, $markers markers"
    if {!$markers} break
  }

  # The router also moves wires beside the rerouted nets. LVT cells that the
  # new wires leave under the setup floor go back to SLVT, which changes no
  # wire.
  extract_parasitics -ext_model_file $rules
  write_spef $build/eco.spef
  foreach corner [string tolower [concat $corners $power_corner]] {
    read_spef -corner $corner $build/eco.spef
  }
  set slvt_masters {}
  foreach name $vt_swapped {
    set cell [sta::find_instance $name]
    dict set slvt_masters $name [regsub {_L$} [get_property $cell ref_name] _SL]
  }
  set taken_back [take_back $slvt_masters [expr {min($hold_margin, [worst_slack -min])}]]
  puts "eco: [llength $taken_back] LVT cells back to SLVT after routing"
}

# ----------------------------------------------------------------------------
# Database for the final stage
# ----------------------------------------------------------------------------
check_placement
global_connect
save_stage $build eco

extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
foreach corner [string tolower [concat $corners $power_corner]] {
  read_spef -corner $corner $build/eco.spef
}
report_stage $build eco

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set after [design_figures]
print_figures after $after

# Every change against the routed tile, one cell a line
set to_lvt 0
set resized 0
set out [open $build/eco.cells.txt w]
dict for {name master} $original_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $master} continue
  puts $out "$name $master $now"
  if {[regsub {_S?L$} $master {}] ne [regsub {_S?L$} $now {}]} { incr resized }
  if {[string match *_SL $master] && [string match *_L $now]} { incr to_lvt }
}
close $out

set report [open $build/eco.rpt w]
puts $report [format "%-26s %d" "cells to LVT" $to_lvt]
puts $report [format "%-26s %d" "cells resized" $resized]
puts $report [format "%-26s %d" "LVT back after routing" [llength $taken_back]]
puts $report [format "%-26s %d" "cells placed again" [llength $moved]]
puts $report [format "%-26s %s" "hold repair run" [expr {$hold_repaired ? "yes" : "no"}]]
puts $report [format "%-26s %d" "nets routed again" [dict size $touched]]
puts $report [format "%-26s %d" "router markers" $markers]
puts $report ""
puts $report [format "%-26s %10s %10s" "" before after]
foreach {key label scale unit} {
  setup_ss            "setup ss"               1   ps
  hold_ff             "hold ff"                1   ps
  hold_all            "hold all corners"       1   ps
  power_total         "power tt total"         1e3 mW
  power_sequential    "power tt sequential"    1e3 mW
  power_combinational "power tt combinational" 1e3 mW
  power_clock         "power tt clock"         1e3 mW
} {
  puts $report [format "%-26s %10.3f %10.3f %s" $label \
    [expr {$scale * [dict get $before $key]}] [expr {$scale * [dict get $after $key]}] $unit]
}
close $report

if {[dict get $after setup_ss] < $setup_required || [dict get $after hold_all] < $hold_margin} {
  error [format "eco: setup at SS %.1f ps (at least %.1f) or hold %.1f ps (at least %.1f) missed" \
    [dict get $after setup_ss] $setup_required [dict get $after hold_all] $hold_margin]
}

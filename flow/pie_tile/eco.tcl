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
# Swaps keep 14 ps of setup at SS. Flat timing of both levels reads the
# tile's paths worse than this stage does: on the recording run's build
# (commit c2579a9) this stage left 5.3 ps and flat timing read -2.3 ps at SS
# on a path inside the tile (s6_qf_high[6] to s7_g[23] of the first narrow
# pipeline), 7.6 ps less. The final timing of the tile alone must keep 5 ps.
set setup_floor     14.0
set setup_required  5.0
set vt_thresholds   {150 100 60 40 25 15 10}

# Power is estimated at TT from the clock and the default input activity.
# The test inputs are held quiet, as in the functional mode.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0

# ----------------------------------------------------------------------------
# Recovery procedures
# ----------------------------------------------------------------------------
set setup_scene ss
set hold_scene  ff
source flow/lib/recovery.tcl

set before [design_figures]
print_figures before $before

# The tree and its gates stay as the clock tree stage built them
set clock_cells [clock_tree_cells clk]
puts "eco: [dict size $clock_cells] clock tree cells held"

# ----------------------------------------------------------------------------
# Repair on the routed tile
# ----------------------------------------------------------------------------
# A repair's cells are legalized with every other cell locked, and the nets
# on their pins are routed again; the new wires are then extracted. Returns
# the cells placed, the nets routed again and the router's markers.
proc repair_routed {args} {
  global block signal_layers clock_layers route_passes build bottom_layer top_layer rules corners power_corner
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental -allow_congestion
  set base_masters {}
  foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing {*}$args

  set moved {}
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

  set touched {}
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

  set markers 0
  for {set pass 1} {$pass <= $route_passes} {incr pass} {
    detailed_route -output_drc $build/eco.drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set in [open $build/eco.drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $in]]
    close $in
    puts "eco: route pass $pass, $markers markers"
    if {!$markers} break
  }

  extract_parasitics -ext_model_file $rules
  write_spef $build/eco.spef
  foreach corner [string tolower [concat $corners $power_corner]] {
    read_spef -corner $corner $build/eco.spef
  }
  list [llength $moved] [dict size $touched] $markers
}

set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}

set moved   0
set touched 0
set markers 0

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The route stage times its wires its own way. Where this extraction reads
# setup at SS under the floor, repair mends it before any swap.
set setup_repaired [expr {[worst_slack -max -scene $setup_scene] < $setup_floor}]
if {$setup_repaired} {
  lassign [repair_routed -setup -setup_margin $setup_floor -hold_margin $hold_margin] moved touched markers
  print_figures "repaired" [design_figures]
}

# Swaps keep what the repair reached, where it stopped short of the floor
set setup_floor [expr {min($setup_floor, [worst_slack -max -scene $setup_scene])}]

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
# SLVT cells go to their LVT twin, which has the same footprint and pins, so
# no wire changes. Sizes stay: stepping buffers down as well saved another
# 0.02 mW of the TT estimate in a trial, and routing their 2,381 nets again
# took FF hold to 3.1 ps.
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
# still reads under it.
set hold_repaired [expr {[worst_slack -min] < $hold_margin}]
set taken_back {}
if {$hold_repaired} {
  lassign [repair_routed -hold -hold_margin $hold_margin -setup_margin $setup_floor] hold_moved hold_touched markers
  incr moved $hold_moved
  incr touched $hold_touched

  # The router also moves wires beside the rerouted nets. LVT cells that the
  # new wires leave under the setup floor go back to SLVT, which changes no
  # wire.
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
puts $report [format "%-26s %d" "cells placed again" $moved]
puts $report [format "%-26s %s" "setup repair run" [expr {$setup_repaired ? "yes" : "no"}]]
puts $report [format "%-26s %s" "hold repair run" [expr {$hold_repaired ? "yes" : "no"}]]
puts $report [format "%-26s %d" "nets routed again" $touched]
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

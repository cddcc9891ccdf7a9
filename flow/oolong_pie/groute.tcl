# ============================================================================
# groute.tcl : oolong_pie global route, congestion by region and repair
# ============================================================================
# The spine's bands above and below the SRAM groups and its middle, where
# the crossbar legs and the partial buses meet, are the first places that
# run short. Congestion is read there before repair moves anything.

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/top_power.tcl
source flow/lib/top_clock.tcl

read_top_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_asap7_wires
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $build/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The spine lies between the rows of tiles. Each SRAM group splits it into a
# band below the SRAMs, the SRAMs with their pin channels, and a band above.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spine_bottom 0.0
set spine_top    1e9
foreach entry [top_instances $tile {u_tile_(\d+)$}] {
  lassign $entry name number
  set box [[$block findInst $name] getBBox]
  if {$number < 4} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  } else {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  }
}

set regions {}
set middle_west 0.0
set middle_east 1e9
foreach group [top_sram_groups $sram {u_(atom|sum)_sram_(\d+)\.}] {
  lassign $group name west east south north
  lappend regions [list "$name band below"  $west $east $spine_bottom $south]
  lappend regions [list "$name SRAMs"       $west $east $south $north]
  lappend regions [list "$name band above"  $west $east $north $spine_top]
  if {$west < 100} { set middle_west $east } else { set middle_east $west }
}
lappend regions [list "middle of spine" $middle_west $middle_east $spine_bottom $spine_top]

# ----------------------------------------------------------------------------
# Overflow in each region
# ----------------------------------------------------------------------------
set totals {}
set in [open $build/groute_congestion.rpt]
set kind ""
set overflow 0
while {[gets $in line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> kind]} continue
  if {[regexp {congestion:(\d+)} $line -> overflow]} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where "tiles, channels and edges"
  foreach region $regions {
    lassign $region name west east south north
    if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
      set where $name
      break
    }
  }
  set key "$where, [string tolower $kind]"
  if {![dict exists $totals $key]} { dict set totals $key {0 0 0} }
  lassign [dict get $totals $key] edges tracks worst
  dict set totals $key [list [incr edges] [expr {$tracks + $overflow}] [expr {max($worst, $overflow)}]]
}
close $in

set out [open $build/groute.rpt w]
puts $out [format "spine %.2f to %.2f um" $spine_bottom $spine_top]
puts $out [format "%-40s %8s %8s %6s" region edges tracks worst]
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] edges tracks worst
  puts $out [format "%-40s %8d %8d %6d" $key $edges $tracks $worst]
}
close $out
puts [read [set file [open $build/groute.rpt]]]
close $file

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
source tools/top_repair.tcl
repair_design -slew_margin $repair_slew_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_stage $build groute
set clock_report [open $build/groute.clock.rpt w]
with_output_to_variable figures { top_clock_figures $tile $tile_lib $sram }
puts $clock_report $figures
close $clock_report
puts $figures
save_stage $build groute

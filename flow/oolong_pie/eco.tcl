# ============================================================================
# eco.tcl : oolong_pie functional ECO on the routed top
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_clock.tcl
source flow/lib/eco_patch.tcl

set eco_build $::env(FLOW_ECO)
set patch     $::env(FLOW_PATCH)

read_top_corners
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_asap7_wires
set_dont_use $dont_use

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
lassign [split $signal_layers -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# Row fill comes out and goes back at the end. Every other cell of the base
# keeps its place and master.
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getPlacementStatus]
}
set base_nets [lmap net [$block getNets] { $net getName }]
puts "eco: base of [dict size $base_cells] cells and [llength $base_nets] nets"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $patch
set removed [eco_sweep $eco_released]
puts "eco: [llength $eco_added] cells added, [llength $eco_registers] of them registers, [llength $removed] removed"
set out [open $eco_build/removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

eco_seed_places $eco_added 6
eco_clock_registers $eco_registers
lassign [top_scan_ports 64 $clk_chains] clk_in clk_out
eco_scan_insert $eco_registers $clk_in

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Base cells are held, so that legalizing moves only new cells
proc eco_hold_base {status} {
  global block base_cells
  dict for {name placed} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [expr {$status eq "base" ? $placed : $status}]
  }
}

proc eco_place {} {
  eco_hold_base FIRM
  detailed_placement
  eco_hold_base base
  check_placement
}

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# Base cells and the nets that the patch did not touch are held, so that
# repair works on the new paths only: buffers on them, sizes of new cells.
proc eco_hold_nets {flag} {
  global block base_nets base_cells eco_touched held
  if {!$flag} {
    foreach object $held { $object setDoNotTouch 0 }
    set held {}
    return
  }
  set touched [lsort -unique $eco_touched]
  set held {}
  foreach name $base_nets {
    if {[lsearch -exact -sorted $touched $name] >= 0} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} { lappend held $net }
  }
  foreach name [dict keys $base_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} { lappend held $inst }
  }
  foreach object $held { $object setDoNotTouch 1 }
}

proc eco_new_cells {} {
  global block base_cells fill_cells
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} continue
    if {[[$inst getMaster] getName] in $fill_cells} continue
    lappend cells $name
  }
  return $cells
}

proc eco_new_nets {} {
  global block base_nets eco_touched
  set known [lsort $base_nets]
  set nets [lsort -unique $eco_touched]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact -sorted $known $name] < 0} { lappend nets $name }
  }
  lsort -unique $nets
}

eco_place
eco_hold_nets 1
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $routed_setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
eco_hold_nets 0
eco_place
report_stage $eco_build eco_place

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The nets that the patch or the repair touched lose their wires and are
# routed again; the router keeps every other wire.
proc eco_route {} {
  global block route_args eco_build
  set nets [eco_new_nets]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args -output_drc $eco_build/route_drc.rpt -verbose 1
  return [llength $nets]
}

set rerouted [eco_route]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $eco_build eco_route

# A second round mends what the extracted wires show
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts "eco: routed setup [format %.1f $setup] hold [format %.1f $hold]"
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental -allow_congestion
  eco_hold_nets 1
  unset_dont_use $hold_cells
  repair_timing -setup -setup_margin $routed_setup -skip_pin_swap
  repair_timing -hold -hold_margin $routed_hold
  set_dont_use $hold_cells
  eco_hold_nets 0
  eco_place
  set rerouted [eco_route]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_stage $eco_build eco_repair
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
save_stage $eco_build final

set added [eco_new_cells]
set out [open $eco_build/added.txt w]
puts $out [join [lsort $added] \n]
close $out

set report [open $eco_build/eco.rpt w]
puts $report "cells added       [llength $added]"
puts $report "cells removed     [llength $removed]"
puts $report "nets routed again $rerouted"
puts $report "router violations [detailed_route_num_drvs]"
close $report

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $eco_build final
set clock_report [open $eco_build/final.clock.rpt w]
with_output_to_variable figures { top_clock_figures $tile $tile_lib $sram }
puts $clock_report $figures
close $clock_report
puts $figures

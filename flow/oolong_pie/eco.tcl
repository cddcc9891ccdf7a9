# ============================================================================
# eco.tcl : oolong_pie ECO stages on the routed top
# ============================================================================
# Two stages share this file. In the flow, power recovery runs on the routed
# top between the route and final stages and writes eco.odb. A functional
# ECO on a released top, as release 1.1 made on 1.0's layout, runs when
# FLOW_PATCH names a cone patch and FLOW_ECO a folder of its own: it reads
# the released final database and writes its own final database there.

source flow/oolong_pie/setup.tcl
source flow/lib/top_clock.tcl

if {![info exists ::env(FLOW_PATCH)]} {
  # --------------------------------------------------------------------------
  # Power recovery
  # --------------------------------------------------------------------------
  # SLVT cells off the clock tree take their LVT twin where the routed top
  # keeps its setup floor at SS and its hold at FF. The twin has the same
  # footprint and pins, so no cell moves and no wire changes; clock cells,
  # the trunk, the spares and the tiles stay as they are, so no clock
  # arrival moves either.
  set power_corner typ
  read_top_corners {slow SS fast FF typ TT}
  read_db $build/route.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_asap7_wires
  set_dont_use $dont_use

  set block [ord::get_db_block]
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_extraction_rules_file $rules
  extract_parasitics -ext_model_file $rules
  write_spef $build/route.spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $build/route.spef
  }

  # The top's flow keeps 5 ps of routed setup; the swaps keep three times
  # that, since the top's worst paths also run through the tiles in flat
  # timing. Hold stays where the route left it or at the margin.
  set setup_scene    slow
  set hold_scene     fast
  set setup_floor    15.0
  set vt_thresholds  {150 100 60 40 30 20}

  set_power_activity -input -activity 0.1
  set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0

  source flow/lib/recovery.tcl

  set before [design_figures]
  print_figures before $before
  set hold_floor [expr {min($hold_margin, [dict get $before hold_all])}]

  set clock_cells [clock_tree_cells {clk cfg_clk}]
  puts "eco: [dict size $clock_cells] clock tree cells held"

  set original_masters {}
  set lvt_twins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set original_masters [$inst getName] $master
    if {![string match *_ASAP7_75t_SL $master] || ![may_change $inst]} continue
    set twin [regsub {_SL$} $master _L]
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    lappend lvt_twins [$inst getName] $twin
  }
  puts "eco: [expr {[llength $lvt_twins] / 2}] SLVT cells may take LVT"
  set vt_swapped [recover "lvt" $lvt_twins $vt_thresholds]

  check_placement
  global_connect
  save_stage $build eco

  extract_parasitics -ext_model_file $rules
  write_spef $build/eco.spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $build/eco.spef
  }
  report_stage $build eco
  set after [design_figures]
  print_figures after $after

  # Every change against the routed top, one cell a line
  set to_lvt 0
  set out [open $build/eco.cells.txt w]
  dict for {name master} $original_masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now eq $master} continue
    puts $out "$name $master $now"
    incr to_lvt
  }
  close $out

  set report [open $build/eco.rpt w]
  puts $report [format "%-26s %d" "cells to LVT" $to_lvt]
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

  if {[dict get $after setup_ss] < $setup_floor || [dict get $after hold_all] < $hold_floor} {
    error [format "eco: setup at SS %.1f ps (at least %.1f) or hold %.1f ps (at least %.1f) missed" \
      [dict get $after setup_ss] $setup_floor [dict get $after hold_all] $hold_floor]
  }
} else {
  # --------------------------------------------------------------------------
  # Functional ECO on a released top
  # --------------------------------------------------------------------------
  source flow/lib/top_scan.tcl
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

  # --------------------------------------------------------------------------
  # Base
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Patch
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Placement of the new cells
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Repair of the new paths
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Fill and final database
  # --------------------------------------------------------------------------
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
}

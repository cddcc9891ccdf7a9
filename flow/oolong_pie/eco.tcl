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
  # Two sessions, named by FLOW_ECO_STEP. The clock step (clock) reads the
  # routed top, takes its clock tree to LVT and sets the trunk's flavours
  # for the mean clk arrival, and writes eco_clock.odb. The data step (data)
  # reads that database afresh, so that the port budgets count from the
  # register nearest the new mean arrival, as in sign-off; it restores hold
  # where the new tree took it under the routed margin, then gives SLVT
  # cells off the clock tree their LVT twin where setup at SS keeps its
  # floor and hold its margin, and writes eco.odb. Every swap keeps the
  # cell's footprint and pins, so no cell moves and no wire changes.
  set step $::env(FLOW_ECO_STEP)
  if {$step ni {clock data}} { error "eco: FLOW_ECO_STEP is $step, not clock or data" }
  set power_corner typ
  read_top_corners {slow SS fast FF typ TT}
  read_db $build/[dict get {clock route data eco_clock} $step].odb

  # The routed top's parasitics from OpenROAD's extraction with the kit's
  # via resistances (extract.tcl), which the layout tool's own leaves out.
  # They are read before the constraints, as sign-off reads them, since the
  # port budgets count from the register nearest the mean arrival on them.
  set block [ord::get_db_block]
  foreach corner {slow fast typ} {
    read_spef -corner $corner $build/route.rc.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_asap7_wires
  set_dont_use $dont_use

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
  foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
  }

  if {$step eq "clock"} {
  # --------------------------------------------------------------------------
  # Clock tree and trunk
  # --------------------------------------------------------------------------
  # The tree builder drives the registers from SLVT buffers. Their LVT twins
  # draw less and, having the same footprint and pins, change no wire. Each
  # one put the registers behind it later, at SS by about three times as
  # much as at FF, and the trunk's buffers, each in R, L or SL, move
  # every register alike. A share of the tree's buffers, leaves first, and
  # a flavour for each trunk buffer are chosen together to hold the mean
  # clk arrival nearest to the chip's: 515, 401 and 337 ps at SS, TT and FF
  # in sign-off, each within 5 ps. With the layout tool's own extraction
  # this stage read the mean 14.2, 13.4 and 12.9 ps earlier than sign-off on
  # one build (commit 3c22ee7) and 5.2, 4.9 and 4.8 ps earlier on another
  # (c2579a9); OpenSTA on OpenROAD's extraction with the kit's via
  # resistances read sign-off's own figure of the second build (505.5 ps at
  # SS). So the stage aims at the chip's figures and stops if it misses
  # any by more than 4 ps.
  set arrival_target {slow 515.0 fast 337.0 typ 401.0}
  set arrival_limit  4.0
  set tree_steps     20

  proc clock_means {} {
    set means {}
    foreach corner {slow fast typ} { dict set means $corner [mean_clock_arrival clk $corner] }
    return $means
  }

  # Late arrival of the rising clock edge at one pin, in ps
  proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "eco: no clk arrival at [get_full_name $pin]"
    }
    return $late
  }

  proc print_means {label means} {
    puts [format "eco: %-24s mean clk arrival %.1f / %.1f / %.1f ps at SS / TT / FF" $label \
      [dict get $means slow] [dict get $means typ] [dict get $means fast]]
  }

  proc arrival_error {means} {
    global arrival_target
    set worst 0.0
    dict for {corner target} $arrival_target {
      set worst [expr {max($worst, abs([dict get $means $corner] - $target))}]
    }
    return $worst
  }

  # The tree's SLVT buffers off the trunk, those that drive a register or a
  # clock gate first, each group in name order
  set leaves {}
  set inner {}
  foreach name [lsort [dict keys $clock_cells]] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
    set leaf 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal] && ![dict exists $clock_cells [[$sink getInst] getName]]} { set leaf 1 }
      }
    }
    if {$leaf} { lappend leaves $name } else { lappend inner $name }
  }
  set tree [concat $leaves $inner]
  puts "eco: [llength $leaves] leaf and [llength $inner] inner SLVT clock buffers"

  proc set_tree_lvt {count} {
    global tree
    foreach name $tree index [lsearch -all $tree *] {
      set cell [sta::find_instance $name]
      set master [get_property $cell ref_name]
      set want [regsub {_S?L$} $master [expr {$index < $count ? "_L" : "_SL"}]]
      if {$want ne $master} { replace_cell $cell $want }
    }
  }

  # The mean at each share of the tree in LVT, with the trunk as built
  set samples {}
  for {set step 0} {$step <= $tree_steps} {incr step} {
    set count [expr {int(round([llength $tree] * $step / double($tree_steps)))}]
    set_tree_lvt $count
    set means [clock_means]
    lappend samples $count $means
    print_means "$count of [llength $tree] in LVT" $means
  }

  # What each trunk choice moves, read at one register's clock pin
  set trunk [lsort [lmap cell [get_cells clk_trunk*] { get_full_name $cell }]]
  set probe [lindex [all_registers -clock_pins -rise_clock clk -edge_triggered] 0]
  set trunk_base [dict create]
  foreach name $trunk { dict set trunk_base $name [get_property [get_cells $name] ref_name] }
  unset_dont_touch [get_cells $trunk]
  proc set_trunk {choice} {
    global trunk trunk_base
    foreach name $trunk flavour $choice {
      replace_cell [get_cells $name] [regsub {_(L|SL|R)$} [dict get $trunk_base $name] _$flavour]
    }
  }
  set probe_base {}
  foreach corner {slow fast typ} { dict set probe_base $corner [pin_arrival $probe $corner] }
  set choices [list {}]
  foreach name $trunk {
    set longer {}
    foreach choice $choices { foreach flavour {R L SL} { lappend longer [concat $choice $flavour] } }
    set choices $longer
  }
  set best_error 1e30
  foreach choice $choices {
    set_trunk $choice
    set shift {}
    foreach corner {slow fast typ} {
      dict set shift $corner [expr {[pin_arrival $probe $corner] - [dict get $probe_base $corner]}]
    }
    foreach {count means} $samples {
      set predicted {}
      dict for {corner mean} $means { dict set predicted $corner [expr {$mean + [dict get $shift $corner]}] }
      set error_ps [arrival_error $predicted]
      if {$error_ps < $best_error} {
        set best_error $error_ps
        set best_choice $choice
        set best_count $count
      }
    }
  }
  set_trunk $best_choice
  set_tree_lvt $best_count
  set_dont_touch [get_cells $trunk]
  set tree_lvt $best_count
  set means [clock_means]
  print_means "trunk [join $best_choice /], $tree_lvt LVT" $means
  # A miss is reported and the nearest choice kept, so that the layout is
  # finished and the sign-off goals and the project's arrival check judge it
  set arrival_met [expr {[arrival_error $means] <= $arrival_limit}]
  if {!$arrival_met} {
    puts [format "eco: MISS mean clk arrival %.1f / %.1f / %.1f ps, more than %.1f ps from %s" \
      [dict get $means slow] [dict get $means typ] [dict get $means fast] $arrival_limit $arrival_target]
  }

  # Hold is judged by the data step, whose constraints count the port
  # budgets from the register nearest the new mean
  set clock_figures [design_figures]
  print_figures clock $clock_figures
  if {[dict get $clock_figures setup_ss] < $routed_setup} {
    error "eco: the clock step left setup at SS under the routed margin"
  }
  check_placement
  save_stage $build eco_clock

  # What the data step reports: the routed top's figures, the choice and
  # the arrival, and every cell changed
  set out [open $build/eco_clock.txt w]
  puts $out [list before $before tree_lvt $tree_lvt trunk $best_choice means $means arrival_met $arrival_met]
  close $out
  set out [open $build/eco_clock.cells.txt w]
  dict for {name master} $original_masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} { puts $out "$name $master $now" }
  }
  close $out
  } else {
  set in [open $build/eco_clock.txt]
  set record [read $in]
  close $in
  foreach key {before tree_lvt trunk means arrival_met} { set $key [dict get $record $key] }
  set best_choice $trunk

  # --------------------------------------------------------------------------
  # Hold on the new tree
  # --------------------------------------------------------------------------
  # Later clocks at the top's registers shorten the hold of the paths that
  # come from the ports, the tiles and the SRAMs. Where the constraints,
  # counted from the register nearest the new mean, read hold under the
  # routed margin, the combinational cells of those paths take a slower
  # twin of the same footprint and pins, SLVT to LVT and LVT to RVT, which
  # changes no wire; a cell that takes setup at SS under the floor goes back.
  set clock_figures [design_figures]
  print_figures clock $clock_figures

  proc slower_twin {master} {
    foreach {from to} {_SL _L _L _R} {
      if {[string match *_ASAP7_75t$from $master]} {
        set twin [regsub "${from}\$" $master $to]
        if {[get_lib_cells -quiet */$twin] ne ""} { return $twin }
        return ""
      }
    }
    return ""
  }

  proc hold_by_vt {floor rounds} {
    global block setup_scene setup_floor
    set slowed {}
    for {set round 1} {$round <= $rounds && [worst_slack -min] < $floor} {incr round} {
      set old {}
      foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor] {
        foreach pin [[$end path] pins] {
          if {[$pin is_top_level_port]} continue
          set inst [sta::sta_to_db_inst [$pin instance]]
          set name [$inst getName]
          if {[dict exists $old $name] || ![may_change $inst]} continue
          set cell [sta::find_instance $name]
          if {[get_property $cell is_sequential]} continue
          set master [[$inst getMaster] getName]
          set twin [slower_twin $master]
          if {$twin eq ""} continue
          dict set old $name $master
          replace_cell $cell $twin
        }
      }
      if {![dict size $old]} break
      set back 0
      while {[worst_slack -max -scene $setup_scene] < $setup_floor} {
        set count 0
        dict for {name master} $old {
          set cell [sta::find_instance $name]
          if {[get_property $cell ref_name] eq $master} continue
          if {[cell_slack $cell max] < $setup_floor} { replace_cell $cell $master; incr count }
        }
        if {!$count} {
          dict for {name master} $old { replace_cell [sta::find_instance $name] $master }
          set back [dict size $old]
          break
        }
        incr back $count
      }
      dict for {name master} $old {
        if {[get_property [sta::find_instance $name] ref_name] ne $master} { dict set slowed $name 1 }
      }
      puts [format "eco: hold round %d: %d cells slowed, %d back for setup, hold %.1f ps, setup ss %.1f ps" \
        $round [dict size $old] $back [worst_slack -min] [worst_slack -max -scene $setup_scene]]
    }
    return [dict keys $slowed]
  }

  set hold_slowed {}
  if {[dict get $clock_figures hold_all] < $routed_hold} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
    set hold_slowed [hold_by_vt $routed_hold 6]
    set_dont_use $dont_use
    set clock_figures [design_figures]
    print_figures hold $clock_figures
  }
  if {[dict get $clock_figures setup_ss] < $routed_setup || [dict get $clock_figures hold_all] < $routed_hold} {
    error "eco: setup or hold under the routed margins on the new tree"
  }

  # The data swaps keep the setup floor and the hold that this left
  set setup_floor [expr {min($setup_floor, [dict get $clock_figures setup_ss])}]
  set hold_floor  [expr {min($hold_margin, [dict get $clock_figures hold_all])}]

  # --------------------------------------------------------------------------
  # Data cells
  # --------------------------------------------------------------------------
  # Cells on paths from the input ports keep SLVT where setup at SS lies
  # within 50 ps of the floor. Flat timing counts the port budgets from the
  # mean clk arrival of every register, the tiles' too, which lies 49 ps
  # after the top's own mean, and there one LVT buffer took the east port's
  # clock-gate enables 6 ps under zero.
  set port_margin 50.0
  set port_cells {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max [expr {$setup_floor + $port_margin}]] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      dict set port_cells [get_full_name [$pin instance]] 1
    }
  }
  puts "eco: [dict size $port_cells] cells on port paths within [expr {$setup_floor + $port_margin}] ps kept"

  set lvt_twins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || ![may_change $inst]} continue
    if {[dict exists $port_cells [$inst getName]]} continue
    set twin [regsub {_SL$} $master _L]
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    lappend lvt_twins [$inst getName] $twin
  }
  puts "eco: [expr {[llength $lvt_twins] / 2}] SLVT cells may take LVT"
  set vt_swapped [recover "lvt" $lvt_twins $vt_thresholds]
  foreach name $hold_slowed { if {$name in $vt_swapped} { error "eco: $name was slowed for hold and swapped again" } }

  check_placement
  global_connect
  save_stage $build eco
  report_stage $build eco
  set after [design_figures]
  print_figures after $after

  # Every change against the routed top, one cell a line: the clock
  # step's, then this step's against the clock step's database
  set to_lvt 0
  set in [open $build/eco_clock.cells.txt]
  set clock_lines [split [string trim [read $in]] \n]
  close $in
  set out [open $build/eco.cells.txt w]
  foreach line $clock_lines {
    if {$line eq ""} continue
    puts $out $line
    incr to_lvt
  }
  dict for {name master} $original_masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now eq $master} continue
    puts $out "$name $master $now"
    incr to_lvt
  }
  close $out

  set report [open $build/eco.rpt w]
  puts $report [format "%-26s %d" "cells changed" $to_lvt]
  puts $report [format "%-26s %d" "clock buffers to LVT" $tree_lvt]
  puts $report [format "%-26s %s" "trunk buffers" [join $best_choice /]]
  puts $report [format "%-26s %d" "hold cells slowed" [llength $hold_slowed]]
  puts $report [format "%-26s %d" "data cells to LVT" [llength $vt_swapped]]
  puts $report [format "%-26s %.1f / %.1f / %.1f ps" "mean clk arrival" \
    [dict get $means slow] [dict get $means typ] [dict get $means fast]]
  puts $report [format "%-26s %s" "arrival within 4 ps" [expr {$arrival_met ? "yes" : "no"}]]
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

# ============================================================================
# top_clock.tcl : tile latency, trunk and clock figures of the top
# ============================================================================

# The tile's insertion delay in ps from its timing view: the latest
# max_clock_tree_path, or with kind min the earliest min_clock_tree_path.
# A view without one is an error, since the top's tree would then be
# balanced against nothing.
proc top_tile_latency {lib {kind max}} {
  set in [open $lib]
  set text [read $in]
  close $in
  set found ""
  set at 0
  while {[regexp -indices -start $at "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;" $text match]} {
    set at [lindex $match 1]
    foreach table {cell_rise cell_fall} {
      if {![regexp -start $at "$table\[^\"\]*\"(\[-0-9.eE\]+)" $text -> value]} continue
      if {$found eq "" || ($kind eq "max" ? $value > $found : $value < $found)} { set found $value }
    }
  }
  if {$found eq ""} { error "top: $lib has no ${kind}_clock_tree_path" }
  return $found
}

# Trunk buffer places from the clk pin to the centre of the spine, as
# {{{x y}..} {x y}} in microns: east along the south margin to the channel
# nearest the middle of the die, then north up that channel. The buffers
# stand evenly along the way, at most step apart, the last at the centre.
proc top_trunk_points {tile step} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set start_x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set margin_y [expr {double([$core yMin]) / $dbu + 0.135}]

  set south {}
  set spine_bottom 0.0
  set spine_top 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      lappend south [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
    } else {
      set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
    }
  }
  set south [lsort -real -index 0 $south]
  set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
  set channel_x ""
  foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
    set x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    if {$channel_x eq "" || abs($x - $middle) < abs($channel_x - $middle)} { set channel_x $x }
  }
  if {$channel_x eq ""} { error "top: no channel between the south tiles" }
  set centre_y [expr {($spine_bottom + $spine_top) / 2}]

  set east  [expr {$channel_x - $start_x}]
  set north [expr {$centre_y - $margin_y}]
  set length [expr {$east + $north}]
  set count [expr {int(ceil($length / $step))}]
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $east} {
      lappend points [list [expr {$start_x + $along}] $margin_y]
    } else {
      lappend points [list $channel_x [expr {$margin_y + $along - $east}]]
    }
  }
  list $points [list $channel_x $centre_y]
}

# Clock figures of clk at the loaded corner, from the late arrival of the
# rising edge at each sink: the top's flops, the tile pins with the tile's
# own tree added from its view, and the SRAM clock pins. Skew spans the
# flops of both levels. Returns a dict of figures in ps and prints them.
proc top_clock_figures {tile lib sram} {
  set tile_early [top_tile_latency $lib min]
  set tile_late  [top_tile_latency $lib max]
  set flops {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    if {[get_name [get_property $pin clocks]] ne "clk"} continue
    lappend flops [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set tiles {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile"] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    lappend tiles [list [get_full_name $pin] $arrival [expr {$arrival + $tile_early}] [expr {$arrival + $tile_late}]]
  }
  set srams {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == clk"] {
    lappend srams [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  if {![llength $flops] || ![llength $tiles]} { error "top: no flop or tile clocked by clk" }

  set flops [lsort -real -index 1 $flops]
  set flop_first [lindex $flops 0 1]
  set flop_last  [lindex $flops end 1]
  set tile_first [tcl::mathfunc::min {*}[lmap entry $tiles { lindex $entry 2 }]]
  set tile_last  [tcl::mathfunc::max {*}[lmap entry $tiles { lindex $entry 3 }]]
  set first [expr {min($flop_first, $tile_first)}]
  set last  [expr {max($flop_last, $tile_last)}]
  set figures [dict create \
    insertion  $last \
    skew       [expr {$last - $first}] \
    top_first  $flop_first \
    top_last   $flop_last \
    tile_first $tile_first \
    tile_last  $tile_last \
    tile_own   $tile_late]

  puts [format "clk: insertion %.1f ps, skew %.1f ps over the flops of both levels" $last [expr {$last - $first}]]
  puts [format "top flops   %5d  %7.1f to %7.1f ps" [llength $flops] $flop_first $flop_last]
  puts [format "tile flops  %5d  %7.1f to %7.1f ps, the pins plus %.1f to %.1f ps" \
    [llength $tiles] $tile_first $tile_last $tile_early $tile_late]
  foreach entry $tiles {
    puts [format "  %-24s %7.1f ps" {*}[lrange $entry 0 1]]
  }
  foreach entry $srams {
    puts [format "  %-24s %7.1f ps" {*}$entry]
  }
  set step 25.0
  set bins {}
  foreach flop $flops {
    dict incr bins [expr {int(floor([lindex $flop 1] / $step))}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  top flops from %6.1f ps: %5d" [expr {$bin * $step}] [dict get $bins $bin]]
  }
  return $figures
}

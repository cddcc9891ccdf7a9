# ============================================================================
# cts.tcl : oolong_pie clock trunk, tree and repair behind it
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_scan.tcl

read_top_corners
read_db $build/place.odb
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The wrapper's ICGx1 in RVT takes 80 ps at its slow edge. Clock gates lead
# their registers by that and the tree behind them, which port paths into
# their enables then lose, so they take a faster cell of the same pins.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_touch $gates
replace_cell $gates $clock_gate_cell
set_dont_touch $gates

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# clk runs from the corner pin east along the south margin on M6 to the
# channel in the middle of the die, and north up that channel on M7 to the
# centre of the spine. Its buffers stand in the margin and the channel,
# clear of the tiles, evenly along the way. Its wires are twice as wide and
# spaced, and stay on M6 and M7; no repair may touch them.
lassign [top_trunk_points $tile $trunk_step] points
set net [get_name [get_nets -of_objects [get_ports clk]]]
set trunk_cells {}
foreach point $points {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location $point \
    -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_cells [get_name $buffer]
  set net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set spine_net $net
set trunk_nets [lmap name $trunk_cells {
  get_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
}]
puts "trunk: [llength $trunk_cells] buffers on [join $trunk_nets], spine root net $spine_net"

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The trees behind the clock gates come first, each on its own, so that the
# tree from the trunk's end then balances the gates with what lies behind
# them. That tree reaches the tile pins, whose insertion delay it takes from
# the tile's timing view, the gates, the flops and the SRAMs. The gated
# nets must be named, or they get no tree. cfg_clk gets its own.
#
# The SRAMs stay on the clock net. The tree builder gives each a leaf buffer
# on a branch of the register tree and clocks it within 25 ps of the flops.
# Hung by hand on the nearest leaf once the tree stood, they came 60 to
# 150 ps after the flops, since the leaves near their pins are small.
set gated {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gated [get_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]
}
clock_tree_synthesis -clk_nets $gated -max_slew $clock_slew -max_skew $clock_skew -no_tree_balance
clock_tree_synthesis -clk_nets [list $spine_net cfg_clk] -max_slew $clock_slew -max_skew $clock_skew
save_stage $build tree

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
# Neighbours on one leaf share their clock up to their pins, so a shift path
# between them needs no hold cell at any corner.
lassign [top_scan_ports 64 $clk_chains] clk_in clk_out
lassign [top_scan_ports [expr {64 + $clk_chains}] 1] cfg_in cfg_out
puts "clk chains: [top_scan_restitch clk $clk_in $clk_out] links between leaves"
puts "cfg_clk chain: [top_scan_restitch cfg_clk $cfg_in $cfg_out] links between leaves"

# ----------------------------------------------------------------------------
# Repair on the propagated tree
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# An HB delay cell stands for three or four buffers at the fast corner
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage $build cts
set clock_report [open $build/cts.clock.rpt w]
with_output_to_variable figures { top_clock_figures $tile $tile_lib $sram }
puts $clock_report $figures
close $clock_report
puts $figures
save_stage $build cts

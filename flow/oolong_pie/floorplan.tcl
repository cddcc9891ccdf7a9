# ============================================================================
# floorplan.tcl : oolong_pie outline, tiles, SRAMs, keep-outs and pins
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl

read_top_views
read_verilog $build/synth.v
link_design $design
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Columns step by a tile and a channel, on a 0.432 um grid that keeps the
# tile pins on their M3 and M5 tracks and the tiles on the site grid. Heights
# step by 2.16 um, a whole number of rows and M4 tracks, so the SRAM pins
# stay on track too. The spine is as tall as an SRAM and its two bands.
lassign [top_master_size $tile] tile_width tile_height
lassign [top_master_size $sram] sram_width sram_height

set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [top_snap [expr {$die_margin + $column * ($tile_width + $tile_channel)}] 0.432]
}
set derived_width [top_snap_up [expr {[lindex $columns end] + $tile_width + $die_margin}] 0.432]

set spine_bottom [top_snap_up [expr {$die_margin + $tile_height}] 2.16]
set spine_height [top_snap_up [expr {$sram_height + 2 * $sram_band}] 2.16]
set spine_top    [expr {$spine_bottom + $spine_height}]
set north_row    $spine_top
set derived_height [top_snap_up [expr {$north_row + $tile_height + $die_margin}] 2.16]
if {abs($derived_width - $die_width) > 0.001 || abs($derived_height - $die_height) > 0.001} {
  error [format "floorplan: tiles and spine need %.3f x %.3f um, the fixed die is %.3f x %.3f um" \
    $derived_width $derived_height $die_width $die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tiles %.3f x %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $tile_width $tile_height $spine_bottom $spine_top]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# u_tile_0 to 3 form the north row, west to east, with their pins on the
# south edge. u_tile_4 to 7 form the south row, mirrored so that their pins
# face north. Both rows face the spine.
foreach inst [top_instances $tile {u_tile_(\d+)$}] {
  lassign $inst name number
  set column [expr {$number % 4}]
  set x [lindex $columns $column]
  if {$number < 4} {
    set y $north_row
    set orientation R0
  } else {
    set y $die_margin
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Stored-atom SRAMs stand at the west end of the spine, by the atom input and
# the feeder, and force-sum SRAMs at the east end, by the reduction output.
# Each group is two facing pairs. In a pair the west SRAM is mirrored so that
# its pins face east, across a pin channel, to those of the east SRAM. The
# backs of the two pairs stand one halo apart on each side.
set sram_y      [expr {$spine_bottom + [top_snap_up $sram_band 2.16]}]
set pair_width  [expr {2 * $sram_width + $sram_channel}]
set group_width [expr {2 * $pair_width + 2 * $sram_halo}]
set group_west  [dict create atom $die_margin sum [expr {$die_width - $die_margin - $group_width}]]

foreach inst [top_instances $sram {u_(atom|sum)_sram_(\d+)\.}] {
  lassign $inst name group number
  set pair [expr {$number / 2}]
  set side [expr {$number % 2}]
  set x [expr {[dict get $group_west $group] + $pair * ($pair_width + 2 * $sram_halo) \
               + $side * ($sram_width + $sram_channel)}]
  set orientation [lindex {MY R0} $side]
  place_macro -macro_name $name -location [list [top_snap $x 0.054] $sram_y] -orientation $orientation
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
set faults [check_macros]
if {[llength $faults]} { error [join $faults \n] }

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# Rows stop a halo short of every block. Tiles and SRAMs have one halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# The router may cross a tile only on M6 and M7. The strip along its pin
# edge stays open, so that the spine's wires reach the pins.
foreach inst [top_instances $tile {u_tile_(\d+)$}] {
  top_block_routes [$block findInst [lindex $inst 0]] $tile_blocked
}

# The bands above and below each SRAM group carry the horizontal wires of
# the legs and ports that cross the group, so global placement leaves them
# empty. The blockages are soft, so that repair and the clock tree may still
# legalize buffers into them; a density limit would stand over the taps,
# which check_placement refuses (DPL-9532). The pin channels stay open: the
# registers of each SRAM settle there, by its pins, since their wires
# across the group to the spine were the worst overflow on M6.
foreach group {atom sum} {
  set west [dict get $group_west $group]
  set east [expr {$west + $group_width}]
  create_blockage -soft -region [list $west $spine_bottom $east $sram_y]
  create_blockage -soft -region [list $west [expr {$sram_y + $sram_height}] $east $spine_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Streams enter and leave along the spine, on M6 over the SRAM groups. The
# load and unload buses cross the north row on M7, load over the west half
# towards the stored-atom SRAMs and unload over the east half. The register
# port, resets, test and scan pins cross the south row. clk enters at the
# southwest corner, in the margin west of u_tile_4.
set spine_pins [format "%.3f-%.3f" $spine_bottom $spine_top]
set half       [expr {$die_width / 2}]

set_io_pin_constraint -region left:$spine_pins \
  -pin_names [top_port_names {atom_in_data[*] atom_in_valid atom_in_ready}]
set_io_pin_constraint -region right:$spine_pins \
  -pin_names [top_port_names {force_out_data[*] force_out_valid force_out_ready}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $die_margin $half] \
  -pin_names [top_port_names {load_data[*] load_valid load_ready}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $half [expr {$die_width - $die_margin}]] \
  -pin_names [top_port_names {unload_data[*] unload_valid unload_ready}]
set_io_pin_constraint -region bottom:* \
  -pin_names [top_port_names {reg_* cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

set clk_x [expr {0.016 + 0.064 * round(($die_margin / 2 - 0.016) / 0.064)}]
place_pin -pin_name clk -layer M7 -location [list $clk_x 0.25] -pin_size {0.032 0.5}

place_pins -hor_layers M6 -ver_layers M7 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage $build floorplan

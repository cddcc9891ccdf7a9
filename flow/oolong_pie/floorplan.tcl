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
# Every signal pin stands where release 1.1 put it, since the chip is wired
# to those pins: streams along the spine on M6, load and unload across the
# north row on M7, the register port, resets, test and scan pins across the
# south row, and clk at the southwest corner. The list holds each pin's
# layer and rectangle in um from the 1.1 hand-off abstract.
# Each pin's rectangle is written as it stands in the list: placing a pin
# by its centre rounds a 0.069 um side to 0.070 um.
proc top_release_pins {path} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set in [open $path]
  set placed 0
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string match "size,*" $line]} continue
    lassign [split $line ,] name direction shape
    if {[llength $shape] != 1} { error "pins: $name has [llength $shape] shapes in $path" }
    lassign [split $shape :] layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $path names $name, which the top lacks" }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $in
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$placed != $signals} { error "pins: $path places $placed of the top's $signals signal pins" }
  puts "pins: $placed placed as in release 1.1"
}

top_release_pins flow/oolong_pie/release_pins.csv

save_stage $build floorplan

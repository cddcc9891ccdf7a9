# ============================================================================
# pdn.tcl : oolong_pie power grid from the cell rails to the M9 bumps
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/top_power.tcl

read_top_views
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and mesh
# ----------------------------------------------------------------------------
# The cell rails on M1 and M2 and the M5 straps follow the tile's own grid.
# M6 crosses the tiles and lands on their M5 straps, M7 gathers M6, and M8
# and M9 carry the current to the bumps. M8 and M9 carry no signals, so
# their pairs repeat every quarter bump pitch; at half the pitch the corner
# tiles read 0.5% more drop. A VDD strap stands under every bump column and
# a VSS strap 3.6 um beside it, so that every 16 um pad covers a strap of
# its rail.
set strap_width   {M5 0.12  M6 0.288 M7 0.544 M8 1.6 M9 1.6}
set strap_spacing {M5 0.072 M6 0.096 M7 0.416 M8 2.0 M9 2.0}
set strap_pitch   {M5 5.4   M6 5.4   M7 10.8  M8 12.5 M9 12.5}

lassign [top_bump_origin $bump_pitch $bump_pad] bump_x bump_y
set mesh_step [dict get $strap_pitch M9]
set offset_x  [expr {fmod($bump_x - $core_x, $mesh_step)}]
set offset_y  [expr {fmod($bump_y - $core_y, $mesh_step)}]

define_pdn_grid -name top -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer offset} [list M5 1.35 M6 0.513 M7 1.08 M8 $offset_y M9 $offset_x] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] -pitch [dict get $strap_pitch $layer] -offset $offset
}

# ----------------------------------------------------------------------------
# SRAM groups
# ----------------------------------------------------------------------------
# A group of four SRAMs draws 32 mW over about 95 x 84 um. More M8 and M9
# straps run across each group's full width and height, in the gaps of the
# mesh, so the group has twice the top metal of the rest.
# Offsets count to the middle of the first strap of a pair.
set group_straps {}
foreach group [top_sram_groups $sram {u_(atom|sum)_sram_(\d+)\.}] {
  lassign $group name west east south north
  foreach {layer low high origin offset} [list M9 $west $east $core_x $offset_x M8 $south $north $core_y $offset_y] {
    set first [expr {$origin + $offset + $mesh_step / 2}]
    while {$first < $low} { set first [expr {$first + $mesh_step}] }
    set count [expr {int(floor(($high - $first) / $mesh_step)) + 1}]
    if {[dict exists $group_straps $layer,$first]} continue
    dict set group_straps $layer,$first $count
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap_width $layer] \
      -spacing [dict get $strap_spacing $layer] -pitch $mesh_step \
      -offset [expr {$first - $origin}] -number_of_straps $count
    puts [format "group %s: %d %s pairs from %.3f um" $name $count $layer $first]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# Over each SRAM, M5 straps every 1.08 um cross its M4 rails, which repeat
# every 0.768 um, and join the M6 straps above.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains Core -starts_with POWER \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The tiles' supply pins are their M5 straps, which the M6 straps cross
define_pdn_grid -name tile -macro -cells $tile -voltage_domains Core \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tile -layers {M5 M6}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

set faults [check_supplies {VDD VSS}]
if {[llength $faults]} { error [join $faults \n] }

save_stage $build pdn

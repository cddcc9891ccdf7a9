# ============================================================================
# floorplan.tcl : pie_tile outline, rows, taps, pins and power grid
# ============================================================================

source flow/pie_tile/setup.tcl

read_asap7_views $libraries
read_verilog $build/synth.v
link_design $design
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area with each flop at the size of its scan twin, which placement
# will carry, against the fixed core
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[123]_ASAP7_75t_.*)$} [$master getName] -> tail]} {
    set master [$db findMaster SDFH$tail]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign $core_margins margin_bottom margin_top margin_left margin_right
set core_width  [expr {$die_width - $margin_left - $margin_right}]
set core_height [expr {$die_height - $margin_bottom - $margin_top}]
set filled      [expr {$cell_area / $core_width / $core_height}]
if {abs($filled - $utilization) > 0.015} {
  error [format "floorplan: cells fill %.1f%% of the fixed core, more than 1.5 points from %.0f%%" \
    [expr {100.0 * $filled}] [expr {100.0 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
                   [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 (%d flops as scan), %.1f%% of the core" \
  $die_width $die_height $core_width $core_height $cell_area $flops [expr {100.0 * $filled}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All pins sit on the south edge, which faces the spine in both rows, west to
# east in this order. clk, rst_n and tile_id stand near the middle. Pins take
# M3 and M5 by turns, each on the nearest free track of its layer east of the
# pin before, and M5 pins keep clear of the power straps.
set pin_groups {
  {broadcast_valid broadcast_kind broadcast_data[*]}
  {broadcast_stop}
  {partial_valid partial_kind partial_data[*] partial_credit}
  {clk rst_n tile_id[*]}
  {xbar_out_valid xbar_out_data[*]}
  {xbar_in_valid xbar_in_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
}

set pins {}
foreach group $pin_groups {
  foreach pattern $group {
    set ports [get_ports $pattern]
    if {![llength $ports]} { error "pins: $pattern names no port" }
    set names [lmap port $ports { get_name $port }]
    lappend pins {*}[lsort -dictionary $names]
  }
}
if {[llength $pins] != [llength [lsort -unique $pins]] || [llength $pins] != [llength [get_ports *]]} {
  error "pins: the groups name [llength [lsort -unique $pins]] of [llength [get_ports *]] ports"
}

set pin_tracks  {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set pin_length  0.5
set pin_gap     0.036
set edge_margin 2.0
set step        [expr {($die_width - 2 * $edge_margin) / ([llength $pins] - 1)}]

# pdngen centres the first strap of each pair on the offset
set strap_keep  0.2
set strap_span  [expr {2 * $strap_width + $strap_spacing}]

set x     0.0
set index 0
foreach pin $pins {
  set layer [lindex {M3 M5} [expr {$index % 2}]]
  lassign [dict get $pin_tracks $layer] offset pitch width
  set west  [expr {max($edge_margin + $index * $step, $x + $pin_gap)}]
  set track [expr {int(ceil(($west - $offset) / $pitch - 1e-6))}]
  while {1} {
    set x [expr {$offset + $track * $pitch}]
    if {$layer eq "M3"} break
    set from_strap [expr {$x - $margin_left - $strap_offset + $strap_width / 2}]
    set from_strap [expr {$from_strap - $strap_pitch * floor($from_strap / $strap_pitch)}]
    if {$from_strap >= $strap_span + $strap_keep && $from_strap <= $strap_pitch - $strap_keep} break
    incr track
  }
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length]
  incr index
}
if {$x > $die_width - $edge_margin / 2} { error "pins: the last pin lies at $x um" }

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M3 -width $rail_strap_width -spacing $rail_strap_spacing \
  -pitch $strap_pitch -offset $rail_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $build floorplan

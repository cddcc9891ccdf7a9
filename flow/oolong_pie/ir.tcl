# ============================================================================
# ir.tcl : static IR drop of the top grid from the M9 bumps
# ============================================================================
# Runs on the stage named by FLOW_STAGE. Sources are the bumps of each rail,
# 16 um pads on M9. Powers are set per instance: the SRAMs at the
# specification's 8 mW, the tiles and spine cells at the estimates below.

source flow/oolong_pie/setup.tcl
source flow/lib/top_floorplan.tcl
source flow/lib/top_power.tcl

set stage $::env(FLOW_STAGE)

read_top_views
read_db $build/$stage.odb
set_asap7_wires

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
# A tile is taken at 2 W/mm2 of its outline, the plan's average for the
# die, and the spine at 20 mW shared by cell area. Drop is measured against
# the typical supply of 0.70 V, where sign-off reads it.
set supply       0.70
set sram_power   0.008
set tile_density 2.0e-6
set spine_power  0.020

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spine_cells {}
set spine_area  0.0
set totals      {sram 0.0 tile 0.0 spine 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    dict set totals sram [expr {[dict get $totals sram] + $sram_power}]
  } elseif {[$master getName] eq $tile} {
    set power [expr {$tile_density * $area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict set totals tile [expr {[dict get $totals tile] + $power}]
  } elseif {[$inst isPlaced] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend spine_cells [list [$inst getName] $area]
    set spine_area [expr {$spine_area + $area}]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach cell $spine_cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$spine_power * $area / $spine_area}]
}
if {[llength $spine_cells]} {
  dict set totals spine $spine_power
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set report [open $build/ir_$stage.rpt w]
puts $report [format "stage %s, supply %.3f V, bumps %.0f um per rail, %.0f um pads" \
  $stage $supply $bump_pitch $bump_pad]
dict for {kind power} $totals {
  puts $report [format "power %-6s %7.2f mW" $kind [expr {1000 * $power}]]
}
puts $report [format "spine cells placed %d" [llength $spine_cells]]

set groups [top_sram_groups $sram {u_(atom|sum)_sram_(\d+)\.}]
foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [top_write_sources $build/ir_$stage.$net.vsrc $net $volts $bump_pitch $bump_pad]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build/ir_$stage.$net.vsrc \
    -voltage_file $build/ir_$stage.$net.csv -error_file $build/ir_$stage.$net.errors
  puts $report [format "%s: %d bumps" $net $sources]
  foreach line [top_drop_summary $build/ir_$stage.$net.csv $volts $supply $groups] {
    puts $report "$net: $line"
  }
}
close $report
puts [read [set file [open $build/ir_$stage.rpt]]]
close $file

# The same pads as feed points for the sign-off configuration
top_write_signoff_sources $build/ir_sources.toml {VDD VSS} M9 $bump_pitch $bump_pad

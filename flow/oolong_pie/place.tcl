# ============================================================================
# place.tcl : oolong_pie scan, placement and repair before the clock tree
# ============================================================================

source flow/oolong_pie/setup.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/top_scan.tcl
source flow/lib/spare_cells.tcl

read_top_views
read_db $build/pdn.odb
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# The wrapper's clock gates stay as instantiated
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set_dont_touch $gate
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The reset synchronizers' flops have no scan twin and stay out of the chains
puts "scan flops: [top_scan_swap scan_en {reset_sync\.stage_[12]\M}]"
global_connect
save_stage $build scan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# Ports 64 to 70 take the clk chains and port 71 the one cfg_clk chain
lassign [top_scan_ports 64 $clk_chains] clk_in clk_out
lassign [top_scan_ports [expr {64 + $clk_chains}] 1] cfg_in cfg_out

puts "clk chains: [top_scan_stitch [top_scan_flops clk] $clk_in $clk_out]"
puts "cfg_clk chains: [top_scan_stitch [top_scan_flops cfg_clk] $cfg_in $cfg_out]"
save_stage $build global

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
# Repair keeps the tool's own price of area against slack. A price of 10,
# for the spine's mostly empty rows, bought slack with buffers that drew
# power over the workload's stream (Release 1.2 Power Recovery, section 3).
source tools/top_place.tcl

buffer_ports
global_placement -timing_driven -incremental -density $place_density

# Spare groups in the spine, out of the SRAM pin channels
place_spare_groups top 9 3 [spare_spine_boxes $sram_halo 20]

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
save_stage $build timing

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Timing-driven placement pulls each clock gate toward the source of its
# enable. The load record's gate stood at the north edge, up to 220 um from
# its flops, and its tree then set the latency of the whole clk tree. A gate
# with a flop farther than 150 um goes to the middle of its flops before
# legalization. The others stay, since their enables from the ports have
# little time to spare.
set block [ord::get_db_block]
set gate_reach 150.0
set dbu [$block getDbUnitsPerMicron]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_property $gate full_name]]
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0
  set sum_y 0
  set sinks 0
  set farthest 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$sinks == 0 || $farthest <= $gate_reach * $dbu} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  puts [format "clock gate %s moved %.1f um to the middle of its %d flops" [$inst getName] \
    [expr {(abs($sum_x / $sinks - $gate_x) + abs($sum_y / $sinks - $gate_y)) / double($dbu)}] $sinks]
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement

# Legalizing moves the cells of the long port paths, so repair once more
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage $build place
save_stage $build place

# ============================================================================
# place.tcl : pie_tile scan, placement and repair before the clock tree
# ============================================================================

source flow/pie_tile/setup.tcl
source flow/lib/scan_swap.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/spare_cells.tcl

read_asap7_views $libraries
read_db $build/floorplan.odb
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
puts "scan flops: [scan_swap scan_en]"

global_placement -density $place_density

# A chain starts and ends near the scan pins and stays in the clk domain,
# the only clock of the tile.
puts "scan chains: [scan_stitch $scan_chains scan_in scan_out]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -incremental -density $place_density

# Spare groups over the whole core
place_spare_groups tile 5 7 [list [ord::get_core_area]]

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage $build place
save_stage $build place

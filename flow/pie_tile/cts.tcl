# ============================================================================
# cts.tcl : pie_tile clock tree and repair at SS and FF
# ============================================================================

source flow/pie_tile/setup.tcl
source flow/lib/scan_stitch.tcl

read_asap7_views $libraries $corners
read_db $build/place.odb
read_sdc $sdc
set_asap7_wires
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
foreach gate [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  replace_cell $gate $clock_gate
}

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -max_skew $clock_skew -apply_ndr root_only -max_slew $leaf_slew \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter

# Chains by clock leaf
puts "scan links between leaves: [scan_restitch $scan_chains scan_in scan_out]"

# Port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_stage $build cts
report_stage $build cts
save_stage $build cts

# ============================================================================
# views.tcl : pie_tile abstract and timing view of one corner
# ============================================================================
# With several corners loaded, each view would take the slow corner's clock
# to output, so every corner has a session of its own, named by FLOW_CORNER.

source flow/pie_tile/setup.tcl

set corner $::env(FLOW_CORNER)
set views  $build/views
file mkdir $views

read_asap7_views $libraries $corner
read_db $build/final.odb
read_sdc constraints/pie_tile.views.sdc
read_spef $build/final.spef

write_timing_model -library_name pie_tile_[string tolower $corner] -cell_name $design \
  $views/${design}_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ============================================================================
# liberty.tcl : oolong_pie timing view of one corner
# ============================================================================
# One session for each corner, since with several loaded every view would
# take the slow corner's clock to output.

source flow/handoff/setup.tcl

read_handoff_views
read_db $build/final.odb
read_spef $folder/${design}_$lower.spef

# ----------------------------------------------------------------------------
# Function mode without driving cells, derates or uncertainty
# ----------------------------------------------------------------------------
# A driving cell would count into every arc. The chip derates the model's
# arcs and adds its uncertainty as it does for its own cells, so only the
# SRAM's own derate stays, which stands in for the corners its view lacks.
set views $work/views_$lower
file mkdir $views
foreach name {oolong_pie.func.sdc oolong_pie.ports.sdc} {
  set in  [open constraints/$name]
  set out [open $views/$name w]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_(driving_cell|clock_uncertainty) } $line]} continue
    if {[regexp {^set_timing_derate } $line] && ![string match {*get_lib_cells*fakeram_256x128*} $line]} continue
    puts $out $line
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_sdc $views/oolong_pie.func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$lower -cell_name $design $folder/${design}_$lower.lib

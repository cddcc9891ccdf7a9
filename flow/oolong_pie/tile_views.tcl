# ============================================================================
# tile_views.tcl : pie_tile abstract and timing view for the top
# ============================================================================
# One session for each corner, named by FLOW_CORNER (SS, TT or FF), so that the
# view takes that corner's clock-to-output alone. The abstract comes with
# the SS view. The constraints are the tile's function mode without its
# set_driving_cell, which write_timing_model would count into every arc.

source flow/pie_tile/setup.tcl

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
set lower  [string tolower $corner]
file mkdir $views

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set vt_names {L LVT SL SLVT R RVT}
set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {flavour kinds} [concat {*}$libraries] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach {flavour kinds} [concat {*}$libraries] {
  set vt [dict get $vt_names $flavour]
  foreach kind $kinds {
    set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_[dict get $dates $kind]
    read_liberty [lindex [glob $stem.lib*] 0]
  }
}

read_db $build/place.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
foreach name {pie_tile.func.sdc pie_tile.ports.sdc} {
  set in  [open constraints/$name]
  set out [open $views/$name w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" $line]} { puts $out $line }
  }
  close $in
  close $out
}
read_sdc $views/pie_tile.func.sdc
set_asap7_wires
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name pie_tile_$lower -cell_name pie_tile $views/pie_tile_$lower.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pie_tile.lef
}

# ============================================================================
# tile_views.tcl : pie_tile abstract and timing view for the top
# ============================================================================
# Made from the placed tile until the routed tile publishes its own views.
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

# The placed tile has no tree yet. Its budget of 250 ps at SS stands in as
# ideal latency, scaled at the faster corners as a clock buffer's delay is,
# so that the arcs and clock tree paths carry it as the routed tile's will.
# A root buffer gives the clk pin the load of a tree's first cell in place
# of the 650 fF of every flop behind it.
set tree_budget [dict get {SS 250.0 TT 182.5 FF 142.5} $corner]
set_clock_latency $tree_budget [get_clocks clk]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clk_root -net_name clk_root

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name pie_tile_$lower -cell_name pie_tile $views/pie_tile_$lower.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pie_tile.lef
}

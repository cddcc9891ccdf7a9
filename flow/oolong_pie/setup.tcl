# ============================================================================
# setup.tcl : oolong_pie design, views and layout settings
# ============================================================================

source flow/lib/views.tcl
source flow/lib/stages.tcl
source flow/lib/checks.tcl

set design oolong_pie
set build  $::env(FLOW_BUILD)
set sdc    constraints/oolong_pie.flow.sdc

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# RVT for the wrapper's ICGx1_ASAP7_75t_R and the port driver of the SDC.
# The tile's views are its abstract, or the estimate until it has a layout.
set libraries {
  {L  {SEQ INVBUF SIMPLE AO OA}}
  {SL {SEQ INVBUF SIMPLE AO OA}}
  {R  {SEQ INVBUF}}
}
set sram      fakeram_256x128
set tile      pie_tile
set tile_lef  $build/views/pie_tile.lef
set tile_lib  $build/views/pie_tile_ss.lib

proc read_top_views {} {
  global libraries sram tile_lef tile_lib
  read_asap7_views $libraries
  read_lef     $::env(PLATFORM_DIR)/lef/$sram.lef
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  read_lef     $tile_lef
  read_liberty $tile_lib
}

# Behind the tree, each stage times a slow and a fast corner, so that hold
# is repaired where it is shortest. The SRAM's typical view serves both,
# under its 10% derate. The recovery stage adds the typical corner, at
# which it prices power.
proc read_top_corners {{corners {slow SS fast FF}}} {
  global libraries sram tile_lef build
  set platform $::env(PLATFORM_DIR)
  set names    {L LVT SL SLVT R RVT}
  set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {flavour kinds} [concat {*}$libraries] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram.lef
  read_lef $tile_lef

  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach {flavour kinds} [concat {*}$libraries] {
      foreach kind $kinds {
        set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_[dict get $names $flavour]_${tag}_nldm_[dict get $dates $kind]
        read_liberty -corner $corner [lindex [glob $stem.lib*] 0]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    read_liberty -corner $corner $build/views/pie_tile_[string tolower $tag].lib
  }
}

set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* DHL* DLL* SDFL* ICG*
  *_ASAP7_75t_R
}

set tap_cell TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four tiles face a spine between them. The spine holds the
# upright SRAMs with a free band above and below them for horizontal routes.
# The die is release 1.1's, held fixed, and the floorplan stops if the tiles
# and spine no longer fill it as they did.
set die_width     517.104
set die_height    468.720
set tile_channel  10.0
set die_margin    4.32
set sram_band     8.0
set sram_channel  12.0
set sram_halo     2.0
set tile_halo     2.0
set tap_distance  25

# Routes over the tiles take M6 and M7 only
set tile_blocked  {M1 M2 M3 M4 M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The chip's bumps on M9, each rail every 50 um, 16 um pads. VSS bumps sit
# half a pitch off the VDD bumps in both directions.
set bump_pitch    50.0
set bump_pad      16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.5
set clk_chains    7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk's buffers stand up to 240 um apart on wide M6 and M7: a longer
# wire costs less than another buffer's delay there. The slew aim at SS
# leaves the typical corner's 60 ps limit a quarter in hand.
set trunk_cell      BUFx16f_ASAP7_75t_L
set trunk_step      240.0
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_slew      60.0
set clock_skew      40.0
set hold_margin     10.0

# Hold repair takes the HB delay cells, which the ban on *xp* sizes keeps
# from every other step. After the route, repair aims a few ps over zero.
set hold_cells      {HB*xp67_ASAP7_75t_L}
set routed_setup    5.0
set routed_hold     3.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25

# Repair keeps half of each slew limit in hand, so that the long nets of
# the spine have edges of 160 ps at most at SS
set repair_slew_margin 50

# Row fill keeps each flavour's implant, so every flavour has its own
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

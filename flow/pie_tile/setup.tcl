# ============================================================================
# setup.tcl : pie_tile design, views and layout settings
# ============================================================================

source flow/lib/views.tcl
source flow/lib/stages.tcl

set design pie_tile
set build  $::env(FLOW_BUILD)
set sdc    constraints/pie_tile.flow.sdc

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# RVT only for the ICGx1_ASAP7_75t_R that pie_clock_gate instantiates
set libraries {
  {L  {SEQ INVBUF SIMPLE AO OA}}
  {SL {SEQ INVBUF SIMPLE AO OA}}
  {R  {SEQ}}
}

# Plain flops, latches and other gates than the wrapper's stay out of repair.
# Scan flops may change size.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* DHL* DLL* SDFL* ICG*
  *_ASAP7_75t_R
}

set tap_cell TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is release 1.1's, held fixed so that the pins and the top's
# floorplan stay where the chip expects them. Utilization follows the cells
# and must stay within 1.5 points of 58%.
set die_width    119.664
set die_height   179.280
set utilization  0.58
set core_margins {2.16 1.08 1.08 1.08}
set tap_distance 25

# Power straps on M5, which are the block's supply pins
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  1.35

# M3 straps join the M2 rails midway between the M5 pairs, so that a rail
# under a cluster of busy cells shares its current with the rails above and
# below it. The recording run of commit c2579a9 read its worst static drop
# (0.546% of VDD, against 0.5%) on the VDD rail of the two pin-edge rows,
# midway between two M5 pairs, under the output port buffers. The same
# layout and instance powers with these straps added read 0.355% in an
# OpenROAD trial of the drop. Each pair takes two of the 150 M3 tracks of a
# pitch, on tracks of the M3 grid (offset 0.009, pitch 0.036 um).
set rail_strap_width   0.018
set rail_strap_spacing 0.054
set rail_strap_offset  4.113

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.65 a quarter of the die asked global routing for more than detailed
# routing can fill; 0.60 spreads the cells nearly evenly and cut the first
# overflow from 12,361 to 8,916 tracks.
set place_density 0.60
set scan_chains   8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From the tree on, SS times setup and FF hold. The wrapper's RVT clock gate
# needs 57 ps of enable setup at SS and SLVT gates 34 to 36, so the tree is
# built on SLVT gates. The x4 size drives its branch with one buffer level
# fewer, which took 15 ps off the tree's latest register at the tree stage.
set corners        {SS FF}
set clock_gate     ICGx4_ASAP7_75t_SL
set clock_root     BUFx12f_ASAP7_75t_SL
set clock_skew     30.0

# The tree's power is mostly its buffers' internal power, which follows
# their size, and the switching of the leaf nets. With the smaller sizes the
# tree fits each driver to its load, and most leaves get an x4 or x6. LVT
# leaves drew about as much and put the latest register 13 to 20 ps later,
# which would move the tile's timing view, so the tree stays SLVT.
set clock_buffers  {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                    BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Hold inside the tile reads 4 to 6 ps worse in flat timing of both levels
# than alone, so repair keeps that much in hand.
set hold_margin    6.0

# Leaves are sized to the clock slew limit of 60 ps at TT, with margin for
# routing. A gated group's flops lie far apart, and leaves that spanned up to
# 114 um reached 67 ps once routed. Leaves of 45 um on x12 drivers read only
# 29 ps routed. Aimed at 45 ps at SS, with up to 40 registers within 70 um,
# the smaller drivers read 41 ps routed. Their earliest register then came
# 11 ps sooner at SS, which widened the routed skew by as much.
set leaf_slew      45.0
set leaf_size      40
set leaf_diameter  70

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M6 and up belong to the top, which crosses the tile there
set signal_layers  M2-M5
set clock_layers   M4-M5
set route_passes   3

# Fill takes the threshold of the cells beside it
set fill_cells     {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}

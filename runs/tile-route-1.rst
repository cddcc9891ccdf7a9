.. ============================================================================
.. tile-route-1.rst : first routed tile and its sign-off
.. ============================================================================

==========================
Tile Route, First Layout
==========================

Runs
====

The tile was taken from placement through the clock tree, global and
detailed route, fill and the views with ``make views-tile``, and judged
with ``make signoff-tile``, at flow commit deeb508 on the RTL of commit
fc2c3f6 (61,941 cells, 18,508 flops, 249 clock gates after synthesis).
Layout ran on eight pinned cores of a machine shared with other jobs, at a
load of 13 to 20.

Clock tree
==========

Two trials on the placed tile of the RTL before fc2c3f6 (62,448 cells) set
the tree step, each with one stage run by hand.

The wrapper's clock gate is RVT, whose enable needs 72 ps of setup at SS
with the slews at hand. The port path from ``xbar_in_valid`` to the gate of
the leg port's input word missed by 9 ps after repair. The flow now builds
the tree on SLVT gates, and that path met.

The chains stitched at placement join flops by place alone, so neighbours in
a chain mostly hang on different leaves of the tree. At FF, 7,910 of the
18,557 shift paths had under 6 ps of hold, every one of them between two
leaves; none of the 3,475 links within one leaf did. Hold repair put in
11,507 buffers (6.9% of area). Stitched again by leaf after the tree, the
chains crossed between leaves 996 times, 95 shift paths stayed under 6 ps,
and repair put in 975 buffers.

Figures
=======

Slack is the flow's own, with the SDC's derates, at the stage's parasitics.
Latency and skew are the timer's at SS, derated, without CRPR.

===========  ==========  ==========  ===========  ==========================
Stage        SS setup    FF hold     SS latency   Other
===========  ==========  ==========  ===========  ==========================
place        +7.5 ps     (ideal)     \-           61% utilization
cts          +12.0 ps    +7.0 ps     206 to 268   975 hold buffers
groute       +10.8 ps    +7.1 ps     217 to 297   first overflow 12,361 tracks
final        +8.6 ps     +7.2 ps     200 to 286   64.5% utilization
===========  ==========  ==========  ===========  ==========================

Global route ended without overflow, but warned that 26% of the die asked
for more than detailed routing can fill, up to 130% near (47.9, 46.7) um.
Detailed route needed 27 iterations and 47 minutes to reach no marker. On
an older RTL of the same size the first call had left 25 markers beside
the M5 supply straps, which a second call closed in a minute; the stage now
calls the router again while markers remain.

From the clock pin with an ideal edge and no derates, the SS view gave
204 to 264 ps of insertion.

Sign-off
========

``signoff run signoff/pie_tile.toml -j 4`` ended in SIGNOFF FAIL after 59
minutes. Setup slack was +23.6 ps at SS and hold slack +7.0 ps at FF;
placement, grid, routing, drc, lvs, slack, electrical, sdc, constrained and
exceptions passed.

==================  ==========================================================
Check               Cause
==================  ==========================================================
bench, coverage,    The top's bench needs the SRAM model, which the tile's
mutants, gatesim,   configuration did not name: every run stopped at the
power, ir           build.
equiv, rtl          ``partial_data[15]`` and ``u_input_fifo`` entry bit 96 of
                    all twelve entries differed from the synthesized netlist.
structure           14 unread inputs were not listed.
clocks              Clock slew of 67.5 ps at TT on three flops of window
                    entry 18, against 60 ps.
record              ``runs/signoff.csv`` had no row for the tile.
==================  ==========================================================

Fixes
=====

The stitch again after the tree had moved a buffer that repair shared
between a chain's scan-out path and functional loads, so those loads moved
to the new last flop of the chain. It now walks back from the port only
while each net feeds nothing else, and it stops with an error if any pin
off the chains sees another source afterwards. Run on the same placed
database, the old walk fails that check on 14 pins and the new one passes.

The SRAM model is named under ``[[macro]]``. The unread inputs are listed
with their reasons: ``test_mode``, broadcast bits 120 to 109 and leg-word
bits 97 and 96.

Placement density went from 0.65 to 0.60. The first global-route overflow
fell from 12,361 to 8,916 tracks, and the warning on crowding went away.

Leaves of the tree are held to 45 um. The failing flops sat on a leaf of
15 flops with 34 fF of load, and the median leaf spanned 34 um with some
over 100 um. At global route, the tree's spread fell from 71 to 59 ps.

The clock gates are x4 SLVT cells, which drive their branches with one
buffer level fewer. The tree step's latest register came 15 ps earlier.

runs/tile-route-2.rst has the layout with these fixes.

Not checked
===========

The clock-slew fix was judged at global route, which did not show the
failing pins of this run; only the second routed layout tells. No check of
the first run's views was made beyond reading them.

.. ============================================================================
.. tile-route-2.rst : second routed tile, its views and sign-off
.. ============================================================================

===========================
Tile Route, Second Layout
===========================

Runs
====

``make views-tile`` rebuilt the tile from the floorplan at flow commit
7622979, on the RTL of commit fc2c3f6 that tile-route-1 used (61,941 cells,
18,508 flops, 249 clock gates). ``make signoff-tile SIGNOFF_FLAGS=--record``
then judged it and wrote ``runs/signoff.csv``. The changes against
tile-route-1 are its fixes: placement density 0.60, x4 SLVT clock gates,
leaves of 45 um, the corrected stitch by leaf, and hold repair on the
extracted wires of the routed tile.

Figures
=======

Slack is the flow's own with the SDC's derates. Latency and skew are the
timer's at SS with derates and without CRPR, so the skew holds the 10% gap
between early and late derates.

===========  ==========  ==========  ===========  =============================
Stage        SS setup    FF hold     SS latency   Other
===========  ==========  ==========  ===========  =============================
place        +14.8 ps    (ideal)     \-           61% utilization
cts          +18.3 ps    +6.4 ps     199 to 252   1,551 clock buffers, 975 hold
groute       +11.6 ps    +7.1 ps     203 to 262   overflow 7,604 tracks first,
                                                  0 at the end, 963 hold
route        +9.3 ps     +7.6 ps     \-           0 markers after one pass
final        +9.3 ps     +7.6 ps     187 to 245   63.9% utilization
===========  ==========  ==========  ===========  =============================

TNS was 0 at every stage and corner. Global routing used 35% of M2, 33% of
M3, 51% of M4 and 29% of M5. Before the repair on extracted wires, one FF
hold path had 1.0 ps; the repair took it to 7.6 ps in one round.

The tree's insertion delay, from the clock pin with an ideal edge and no
derates, is 188 to 224 ps at SS on the rising edge and 193 to 233 ps on the
falling edge, a spread of 36 to 40 ps. With the SDC's BUFx4 on the pin it is
197 to 242 ps. The views give 188 to 224 ps at SS, 148 to 176 ps at TT and
127 to 152 ps at FF as the tree's shortest and longest paths.

The steps of each stage took the wall times below by the layout tool's own
timers, on eight pinned cores of the shared machine; reading the views and
the database adds a few seconds a stage. ``make views-tile`` took 5 min 11 s
from the floorplan to the views, and 3 min 33 s to redo route, final, GDS
and views once the repair on extracted wires was added.

===========  ==========
Stage        Steps
===========  ==========
place        42 s
cts          36 s
groute       15 s
route        147 s
final        6 s
===========  ==========

A scan shift simulation of the final DEF with the project's scan check
(``tests/checks/shift_netlist.tcl`` and ``tests/checks/scan_shift.py``, run
by hand on ``final.def``) passed its 12 items: each of the 8 chains shifted
a random 2,378-bit pattern with no wrong bit, all 18,508 flops are on the
chains, and the lengths are 2,313 and 2,314.

Sign-off
========

The whole run took 152 minutes, about 60 of them waiting for the lock. It
passed lock, size, design, placement, structure, lvs, crossings,
electrical, parasitics, slack, corners, bench, grid, coverage, routing,
exceptions, constrained, sdc, drc and mutants. Equiv, rtl, power, clocks,
ir and record passed their own items and failed only because
``signoff/pending`` still held rows for them, since removed.

=======================  ===============
Figure                   Value
=======================  ===============
setup_slack_func_SS_ns   0.027571
hold_slack_func_FF_ns    0.006956
clock_latency_ns         0.215
clock_skew_ns            0.025
clock_slew_ps            28.2
ir_drop_pct              0.247
power_mw                 10.28
utilisation_pct          63.9
drc_violations           0
router_violations        0
=======================  ===============

Gatesim stays open: from random start seed2 and from all ones, two
assertions of the top RTL fire at time 0, before ``rst_n`` is low,
``u_sum_unit.g_check[2].lead_in_range`` (``rtl/pie_sum_unit.sv`` line 332)
and ``u_reduction.u_east.u_queue.no_overflow`` (``rtl/pie_shift_fifo.sv``
line 70). Seeds 1 and 3 pass. The synthesized netlist fails alike, so the
layout is not the cause. The 22 items stand in ``signoff/pending``.

Not checked
===========

The views were read but not timed at the top by this run. Flat timing of
both levels is the top's check. The verdict after the pending rows were
mended was not yet known when this record was written.

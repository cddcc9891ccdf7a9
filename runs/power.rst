.. ============================================================================
.. power.rst : release 1.2 power baseline, causes, budget and levers
.. ============================================================================

==========================
Release 1.2 Power Recovery
==========================

1 Window and Baseline
=====================

Release 1.2 judges power over the stream of the workload run, from the
``clk`` edge that takes the first atom to the one that takes the last
(Oolong-PIE Block Specification, section 12.1). The bench prints the two
edges as ``stream_start_ns`` 2,153.9 and ``stream_end_ns`` 4,051.0, a
window of 1,897.1 ns or 2,087 cycles, the same on RTL and on netlists.

Release 1.1 was measured again on that window, on its own layouts (the 1.0
tile and the ECO'd top, rebuilt at commit 8540160), with the sign-off
command's power check of the mainline configurations and bench: ``signoff
run signoff/pie_tile.toml --only power -D tile_build=...`` and the top's
configuration with ``-D top_build=... -D tile_views=...``. The tile took 53
minutes and the top 12 on four pinned cores. Both annotated all pins. The
results are listed below, beside the same layouts over the whole run (the
release run of 1.1).

===============================  ==============  ==============  ==============
Figure (mW at TT)                Tile, window    Tile, whole     Top, window
===============================  ==============  ==============  ==============
Power                            25.13           10.71           122.49
Internal                         14.21           6.07            40.86
Switching                        10.53           4.23            16.41
Leakage                          0.40            0.41            1.23
Clock                            5.02            2.91            5.80
Sequential                       9.54            3.91            10.39
Combinational                    10.57           3.90            17.60
Macro                            0.00            0.00            88.71
Own logic (power less macro)     25.13           10.71           33.78
===============================  ==============  ==============  ==============

The top's macro power is the eight SRAMs alone: 24.71 mW from their Liberty
and 64 mW from the 8 mW each that the limits add. The tile's view carries
no power, so the tiles count nowhere in the top's run, and the top's own
logic is its power less the macro power. The targets are therefore at most
22.61 mW for the tile and 30.40 mW for the top's own logic, 90% of the
baseline, and they stand as goals in both sign-off configurations.

2 Causes and Budget
===================

The baseline record (Release 1.2 Power Baseline) splits both windows by
cell function, unit and cause with ``runs/power/power_split.py``, measures
the clock gating, counts the top's buffers by cause, repeats the tile's
analysis on the cluster case at its busiest tile (tile 5, 15.04 mW on a
704-cycle stream) and ranks the causes (its section 9). Its budget (section
10) asks the levers below for 10% of each level.

=====================  ============  ============
Lever                  Tile (mW)     Top (mW)
=====================  ============  ============
Clock trees            1.00          1.00
The top's buffers      0             1.60
Data enables           1.00          0.40
Recovery after route   0.52          0.40
Total                  2.52          3.40
Target                 2.51          3.38
=====================  ============  ============

3 Levers
========

Each lever was taken from its cause in that record. The table below gives
what each was seen to save, on which run. Figures marked TT estimate come
from the flow's own ``report_power`` with a default data activity of 0.1
and serve to rank only.

Power on the window is the sign-off command's power check (``signoff run
... --only power``, four pinned cores) on a build of the commit named,
with the locked bench. The top's figure is its own logic, the power less
the macros. The lever's saving is the step from the row above; where two
changes went into one build they share a row.

=====  ==========================================  =======  ================  ==========  ==========
Step   Change                                      Commit   Level             Window, mW  Step, mW
=====  ==========================================  =======  ================  ==========  ==========
0      release 1.1, its own layouts                8540160  tile              25.13       \-
0      release 1.1, its own layouts                8540160  top, own          33.78       \-
1      tile clock tree (leaves of 40 sinks in      52e2feb  tile              23.20       -1.93
       70 um at 45 ps, x4 to x12 SLVT buffers),
       tile recovery stage (SLVT to LVT by
       slack), pair words loaded only for a
       kept pair, fixed outline, spares
1      top repair without the noise cure, half     3c22ee7  top, own          30.66       -3.12
       of each slew limit kept, top recovery
       stage (data cells), new tile views
2      crossbar switch enable from the             7409727  top, own          30.67       +0.01
       allocation (trial build)
3      repair at the tool's own price of area      203f861  top, own          30.22       -0.45
       (trial build, with step 2)
\-     repair told to spend slack for power        none     top, own          30.77       +0.10
       (trial build, with step 2; not kept)
=====  ==========================================  =======  ================  ==========  ==========

Step 1 of the tile was measured on the build of commit 52e2feb, whose tile
has every tile change up to then (commits af857a4, d1a74c2, 6f30447,
0980f70 and the fixed outline of 6a2fe58). Step 1 of the top was measured on the
build of commit 3c22ee7, with that tile's views. Steps 2 and 3 and the
trial that was not kept were built from step 1's tile views in folders of
their own, with the flow of commit 3c22ee7 and the change named, on four
and three threads where the flow uses six.

The split of step 2 (``runs/power/power_split.py``) shows the lever
working and the repair moving: the top's flops fell from 10.93 to 10.31
mW, its clock tree from 5.50 to 4.98 mW and its logic from 5.35 to 4.80
mW, while the repair cells rose from 8.61 to 10.29 mW, 1,460 more
``rebuffer`` cells. The routed setup before recovery was 55 ps at SS in
that build and 26 ps in step 1's, so placement's repair had bought slack
with buffers at the price of 10 that the top's placement set; step 3
takes the tool's own price. The tool's setting to spend slack for power
(``-spend_slack``, tried on top of step 2) drew 0.10 mW more and was not
kept.

The tile's data enables (commit d04dc54) and the top's clock tree in LVT
with the trunk trimmed to the arrival (commit 4f8e619) were measured only
together with everything above, in the recording run of section 4.

The top's clock arrival moved with the tile's tree and from build to
build: the mean over the top's registers at SS, in the flow's own terms,
was 453.5, 487.0 and 493.5 ps in three builds that differ only in the RTL
of the crossbar or in the area price. Sign-off read 507.7, 402.4 and 343.7
ps at SS, TT and FF on step 1's top (``signoff --only clocks``), against
the chip's 515, 401 and 337 ps within 5 ps: 2.3 ps early at SS and 1.7 ps
late at FF. Since the LVT tree puts the registers later at SS by about
three times as much as at FF, and the trunk moves every corner alike, the
recovery stage now picks the share of the tree in LVT and the trunk's
flavours together for the nearest mean (commit 4f8e619).

4 Results
=========

The recording run of release 1.2 at commit c2579a9 (Sign-off Runs,
section 11) measured both levels on the window with every lever in. The
table below sets it beside the baseline of release 1.1 on its own layouts.
All figures are mW at TT from the sign-off command's power check.

===============================  ==========  ==========  ==========  ==========
Figure                           Tile, 1.1   Tile, 1.2   Top, 1.1    Top, 1.2
===============================  ==========  ==========  ==========  ==========
Power less macros                25.13       22.46       33.78       29.89
Internal                         14.21       12.22       \-          \-
Switching                        10.53       10.01       \-          \-
Leakage                          0.40        0.23        \-          \-
Clock                            5.02        3.67        5.80        5.12
Sequential                       9.54        8.68        10.39       10.09
Combinational                    10.57       10.10       17.60       14.69
Goal                             \-          22.61       \-          30.40
Change                           \-          -10.6%      \-          -11.5%
===============================  ==========  ==========  ==========  ==========

The top's internal, switching and leakage figures of the sign-off report
count the tiles at their own run's figure and the SRAMs with them, so they
are left out here; its clock, sequential and combinational groups are the
top's own cells. The top's whole power in the recording run was 298.26 mW,
of which 268.37 mW of macros: the eight SRAMs at 88.71 mW and the eight
tiles at 22.457 mW each. No SRAM clock was gated, so no saving rests on
the SRAM model.

The tile's step from 23.20 to 22.46 mW holds the data enables of the pair
tests and the window (commit d04dc54) and the setup repair of its recovery
stage (commit 15daf24). The top's step from 30.22 mW in the trial of step 3
to 29.89 mW holds the tree in LVT and the trunk trim (commit 4f8e619) and
the tile's new views.

Both goals are met in that run. The same run failed the tile's static drop
and the top's clock arrival goals (Sign-off Runs, section 11), so release
1.2 is not signed off yet.

The second recording run of release 1.2 (Sign-off Runs, section 12), on
the build of commit 6280622 with the tile's M3 rail straps, its recovery
floor of 14 ps, the top's pins from release 1.1 and the top's recovery on
the kit's via resistances, measured both levels again on the window:

===============================  ==========  ==========  ==========  ==========
Figure                           Tile, 1.1   Tile, 1.2   Top, 1.1    Top, 1.2
===============================  ==========  ==========  ==========  ==========
Power less macros                25.13       22.33       33.78       30.08
Internal                         14.21       12.23       \-          \-
Switching                        10.53       9.82        \-          \-
Leakage                          0.40        0.27        \-          \-
Clock                            5.02        3.58        5.80        5.15
Sequential                       9.54        8.66        10.39       10.13
Combinational                    10.57       10.09       17.60       14.79
Goal                             \-          22.61       \-          30.40
Change                           \-          -11.2%      \-          -11.0%
===============================  ==========  ==========  ==========  ==========

The tile drew 0.13 mW less than in the first recording run although its
recovery stage keeps 14 ps of setup in place of 6 and swapped 4,163 cells
to LVT in place of 5,710: its routed tile came out with less power before
recovery (17.05 mW at the stage's TT estimate, against 17.31), with the
M3 straps and another route. The top's recovery slowed 50 cells on paths
from the ports to restore hold, 49 of them from LVT to RVT, and swapped
3,390 data cells and 752 of its 836 tree buffers to LVT.

5 What Was Not Run
==================

* Each lever was not measured alone on the window where two went into one
  build (section 3). The trial builds of steps 2 and 3 ran on four and
  three threads where the flow uses six.
* The cluster case was not measured again on release 1.2.
* The power of the first recording run was not measured again after
  commit cd2101a, which changes only a check of the RTL and leaves the
  tile's synthesized netlist the same; the second recording run holds it.

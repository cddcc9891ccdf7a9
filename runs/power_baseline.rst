.. ============================================================================
.. power_baseline.rst : power baseline of release 1.1 on the stream window
.. ============================================================================

=====================================
Release 1.2 Power Baseline
=====================================

1 Design and Window
===================

Oolong-PIE holds eight copies of the hardened tile ``pie_tile``
(``u_tile_0`` to ``u_tile_7``) and eight ``fakeram_256x128`` SRAMs under
the top ``oolong_pie``, clocked at 1.1 GHz (0.909 ns). Release 1.2 must cut
the power of each level's own logic by 10%, measured over the stream of the
workload run, from the first to the last accepted atom. The limits of both
levels now name that window: ``test=workload`` from ``stream_start_ns`` to
``stream_end_ns``.

This record measures release 1.1's layouts on that window, unchanged: the
routed tile and the ECO'd top of release 1.1, read by the configurations of
commit 6a2fe58, whose RTL is release 1.1's. The workload run printed the
window below, and both power checks counted their activity over it.

==================  ===========  ==========================================
Item                Value        Source
==================  ===========  ==========================================
stream_start_ns     2153.876     FIGURE line of the workload run
stream_end_ns       4050.959     FIGURE line of the workload run
window              1897.083 ns  workload_ns of both power checks
cycles              2088         2048 atoms, 0.9808 atoms per cycle
whole run           5415.368 ns  the run's end, as the checks' notes state
measured tile       u_tile_0     bench instance of the tile configuration
corner              TT           the power check's default
==================  ===========  ==========================================

Activity comes from a simulation without cell delays, so glitch power is
left out at both levels.

2 Runs
======

The repository was cloned at 6a2fe58 and its ``build`` linked to a folder of
this baseline, which links ``pie_tile`` and ``oolong_pie_eco`` to release
1.1's layouts. Nothing was rebuilt. Each run was pinned to cores 11 to 14
and ran alone.

The three runs were these, from the clone's root:

.. code-block:: sh

   taskset -c 11-14 signoff run signoff/pie_tile.toml --only power \
       -D tile_build=build/pie_tile -j 4 --out BASELINE/tile
   taskset -c 11-14 signoff run signoff/oolong_pie.toml --only power \
       -D top_build=build/oolong_pie_eco -D tile_views=VIEWS -j 4 --out BASELINE/top
   taskset -c 11-14 signoff run signoff/pie_tile_cluster.toml \
       --only power -D tile_build=build/pie_tile -j 4 --out BASELINE/cluster

Their results are listed below.

=======  =========  ==========================================
Run      Time       Result
=======  =========  ==========================================
tile     52.6 min   power PASS, 25.133 mW, verdict PARTIAL
top      12.2 min   power PASS, 122.495 mW, verdict PARTIAL
cluster  59.4 min   power PASS, 15.040 mW, verdict PARTIAL
=======  =========  ==========================================

``BASELINE`` is a folder outside the repository and ``VIEWS`` the views folder of release 1.1's
tile, the same folder that ``build/pie_tile/views`` reaches through the
link. Most of each tile run is the build of the gate-level simulation (20
to 24 minutes to translate and about 20 to compile), against under 3 to
simulate, and then the power analysis of 318,382 pins.

Every run is partial (``--only power``), so its verdict is PARTIAL. The
top's power check did not take the tile's run, although the run stood where
the top looks for it (``build/signoff/pie_tile``), and counted each tile at
0 mW (its note: "the power of fakeram_256x128, pie_tile is only what
Liberty and power.macro_mw state"). Release 1.1's top took a whole tile run
that said PASS on the same GDS and counted each tile with 10.71 mW. The
power-only run says PARTIAL and read no GDS, which is the likely reason. The top's own
logic does not depend on it. Counted as release 1.1 did, with the window's
25.133 mW for each copy, the top would total 122.495 + 8 x 25.133 =
323.56 mW. That figure is derived here and was not made by the command.

3 Baseline Figures
==================

The figures of both power checks on the window are listed below beside
those of release 1.1's sign-off over the whole run. The top's own logic is
its power less its macro power.

=======================  ==========  ==========  ==========  ==========
Figure (mW)              Tile, 1.1   Tile,       Top, 1.1    Top,
                         whole run   window      whole run   window
=======================  ==========  ==========  ==========  ==========
power                    10.714      **25.133**  189.447     122.495
internal                 6.067       14.209      31.335      40.856
switching                4.235       10.529      7.161       16.410
leakage                  0.412       0.395       1.244       1.229
clock                    2.907       5.025       3.315       5.801
sequential               3.905       9.540       4.404       10.385
combinational            3.902       10.568      7.234       17.598
macro                    0           0           174.494     88.710
own logic                10.714      **25.133**  14.953      **33.785**
workload_ns              5350.829    1897.083    5415.368    1897.083
workload_energy_nj       57.326      47.680      1025.926    232.382
=======================  ==========  ==========  ==========  ==========

On the window the tile draws 2.35 times and the top's own logic 2.26 times
their whole-run power. The window holds 35% of the run's time, and the
load, clear and unload phases outside it leave most clock gates shut. The 10% targets are therefore
**2.51 mW** for the tile and **3.38 mW** for the top's own logic.

The macro power of the top on the window is the SRAMs alone: 24.710 mW from
their Liberty in the instance table and 64.000 mW from ``macro_mw`` (8.0 mW
each).

4 Power by Function
===================

``power_split.py`` (this folder) reads a run's ``report.json``,
``power/instances.tsv``, the routed netlist ``layout/final.v``, the Liberty
files of ``power/power.tcl`` and ``activity/activity.tcl``. It sorts each
instance by function. Clock-tree cells are the buffers and inverters that
the netlist places between a clock port or a clock gate and a clock pin
(traced pin by pin), and cells named as tree cells. Clock gates are ICG
cells, flops DFF and SDF cells, and repair cells the buffers and cells
that the layout's repair steps name ``rebuffer``, ``split``, ``remap``,
``hold``, ``load_slew``, ``max_length``, ``wire``, ``input`` and
``output``. The rest is logic. Its groups add up to the report's: clock
tree and gates give the clock group (5.025 and 5.801 mW), flops the
sequential group and logic, repair and ties the combinational group, each
to the microwatt. ``python3 runs/power/power_split.py RUN_FOLDER`` prints
the whole analysis of a run again.

The tile's split on the window, from the tile run, is below.

==============  =======  ========  ==========  ========  ========  =====
Function        Cells    Internal  Switching   Leakage   Total     Share
                         mW        mW          mW        mW        %
==============  =======  ========  ==========  ========  ========  =====
clock tree      1,551    2.216     2.421       0.111     4.749     18.9
clock gates     249      0.220     0.045       0.011     0.276     1.1
flops           18,508   8.046     1.404       0.090     9.540     38.0
logic           42,330   2.928     4.261       0.092     7.280     29.0
repair          8,025    0.798     2.399       0.092     3.288     13.1
ties            11       0         0           0         0         0
fill and taps   269,070  0         0           0         0         0
==============  =======  ========  ==========  ========  ========  =====

The top's split on the window, from the top run, is below. Shares are of
its own logic (33.785 mW).

==============  =======  ========  ==========  ========  ========  =====
Function        Cells    Internal  Switching   Leakage   Total     Share
                         mW        mW          mW        mW        %
==============  =======  ========  ==========  ========  ========  =====
clock tree      966      2.616     2.873       0.047     5.537     16.4
clock gates     163      0.169     0.090       0.005     0.265     0.8
flops           10,592   9.140     1.210       0.035     10.385    30.7
logic           17,393   1.780     2.235       0.048     4.062     12.0
repair          24,550   3.475     9.998       0.062     13.536    40.1
ties            156      0         0           0         0         0
SRAMs (table)   16       23.675    0.003       1.031     24.710    n/a
==============  =======  ========  ==========  ========  ========  =====

Repair cells split by the cause that their names give as follows, for both
levels on the window.

===================================  ======  ========  ======  ========
Cause (name prefix)                  Tile    Tile mW   Top     Top mW
                                     cells             cells
===================================  ======  ========  ======  ========
timing, rebuffer and split           5,249   1.940     8,457   4.751
slew, load and wire length           10      0.001     12,223  8.096
port buffers (input, output)         459     0.862     726     0.283
hold                                 1,945   0.421     2,857   0.368
timing, remapped logic (remap)       362     0.064     287     0.039
===================================  ======  ========  ======  ========

5 Power by Unit
===============

A unit is the first level of an instance's hierarchical name, with copies
merged (``g_narrow[0]`` is ``g_narrow``). Only flops and clock gates keep
their hierarchical names in the routed netlists, so every flat cell takes
the unit that most of its loads have, found by walking back from the named
cells, or else that of its drivers. A clock-tree cell takes the unit of the
clock gate at the root of its tree, and the cells of the root trees form
the unit "(clock root)". The tile's units on the window are listed below.

===============  ======  =====  =====  =====  ======  =====  =====
Unit             Cells   Flops  Tree   Logic  Repair  Total  Share
                         mW     mW     mW     mW      mW     %
===============  ======  =====  =====  =====  ======  =====  =====
u_window         27,528  2.140  0.681  1.952  1.236   6.099  24.3
u_filter         7,040   2.477  0.860  1.739  0.259   5.348  21.3
g_narrow         6,798   1.639  0.643  1.194  0.402   3.920  15.6
u_full_pipeline  12,299  1.025  0.481  0.864  0.258   2.671  10.6
u_input_fifo     2,415   0.857  0.231  0.140  0.234   1.480  5.9
(clock root)     89      0      1.436  0      0       1.436  5.7
u_leg_port       2,322   0.321  0.153  0.187  0.520   1.187  4.7
u_far_queue      3,581   0.376  0.109  0.440  0.057   1.009  4.0
u_slots          2,598   0.269  0.006  0.446  0.140   0.862  3.4
u_far_issue      1,401   0.148  0.098  0.142  0.066   0.456  1.8
u_near_queue     4,092   0.211  0.051  0.129  0.024   0.440  1.8
u_registers      490     0.073  0.001  0.045  0.092   0.220  0.9
===============  ======  =====  =====  =====  ======  =====  =====

The totals include the clock gates' own power. The top's units on the window
are listed below. ``u_tile`` holds the flat cells whose loads are tile
pins, that is the buffers on the nets into the tiles.

==============  ======  =====  =====  =====  ======  ======  =====
Unit            Cells   Flops  Tree   Logic  Repair  Total   Share
                        mW     mW     mW     mW      mW      %
==============  ======  =====  =====  =====  ======  ======  =====
u_reduction     15,334  4.634  1.580  1.373  4.383   12.116  35.9
u_crossbar      14,798  3.856  1.342  1.343  3.710   10.325  30.6
u_feeder        3,750   1.439  1.013  0.189  1.083   3.750   11.1
u_tile          5,971   0      0      0.464  2.999   3.463   10.2
u_sum_unit      8,777   0.296  0.016  0.669  0.889   1.880   5.6
(clock root)    252     0      1.578  0      0       1.578   4.7
u_load_unit     856     0.057  0.002  0      0.410   0.470   1.4
u_reg_port      1,187   0.041  0.005  0.004  0.038   0.095   0.3
u_near_counter  184     0.060  0      0.015  0.014   0.090   0.3
SRAM wrappers   2,702   0      0      0.003  0.011   0.014   0.0
==============  ======  =====  =====  =====  ======  ======  =====

6 Clock Gating and Clock Trees
==============================

Clock gating already covers nearly every flop. In the tile 18,201 of
18,508 flops (98.3%) lie behind its 249 clock gates, and 307 take the root
clock. In the top 10,164 of 10,592 flops (96.0%) lie behind its 163 gates.
The enable activity of a gate is the toggle rate of its GCLK pin over that
of its CLK pin in the run's activity file. Weighted by the flops behind
each gate, the tile's gates are open 17.2% of the window's cycles and the
top's 36.7%. Their spread is listed below.

==============  ===========  ===========  ==========  ==========
Enabled cycles  Tile gates   Tile flops   Top gates   Top flops
==============  ===========  ===========  ==========  ==========
0 to 10%        215          13,298       93          3,086
10 to 20%       2            192          0           0
20 to 30%       14           1,855        32          3,072
40 to 50%       0            0            13          1,430
50 to 60%       2            218          3           330
70 to 80%       11           1,370        0           0
80 to 90%       0            0            8           880
90 to 100%      5            1,268        14          1,366
==============  ===========  ===========  ==========  ==========

The gates that cost most on the window are those that are open almost every
cycle: in the tile the three stages of ``u_filter`` (97.9%, 1,054 flops,
2.43 mW of flops and 0.86 mW of tree) and the group and partial gates of
``u_window`` (79.4% and 96.6%); in the top the columns and west entry of
``u_feeder`` (98 to 99.6%) and the sums of ``u_reduction`` (96%).
The split files list every gate with its flops, enable activity and power.

Flops cost power where their clock toggles without new data, and where
their data toggles without a clock. The table below gives, by unit, the
toggles of the flops' CLK, D and SI pins as a share of the main clock's.

=================  ======  ======  =====  =====  =====
Unit               Flops   mW      CLK %  D %    SI %
=================  ======  ======  =====  =====  =====
tile u_filter      1,085   2.477   97.9   17.7   17.2
tile u_window      5,610   2.140   14.3   2.5    2.1
tile g_narrow      1,183   1.639   56.7   11.5   11.4
tile u_input_fifo  1,536   0.857   16.1   19.1   3.0
tile u_slots       1,036   0.269   0.0    20.0   0.2
tile u_leg_port    220     0.321   51.7   13.5   11.0
tile u_registers   235     0.073   0.4    20.2   0.4
top u_reduction    5,415   4.634   29.2   20.8   5.9
top u_crossbar     2,667   3.856   62.1   13.7   12.3
top u_feeder       809     1.439   83.6   16.7   13.6
=================  ======  ======  =====  =====  =====

The SI pins toggle with the previous flop of the scan chain, because a chain
links functional flops while scan_en is low, and their internal power is
part of the flops' figure.

The tile's clock tree has 1,551 buffers, all in SLVT, because the tile's
layout settings give the tree builder only ``BUFx12f`` and ``BUFx12`` and a
leaf diameter of 45 um. It draws 4.749 mW on the window, 18.9% of the tile,
as listed below.

=============  =========  ======  ========
Tree           Cell       Cells   mW
=============  =========  ======  ========
root           BUFx12f    78      1.282
root           BUFx12     11      0.154
behind gates   BUFx12f    1,361   3.005
behind gates   BUFx12     101     0.307
all                       1,551   4.749
=============  =========  ======  ========

That tree has 1,194 leaf buffers for 18,508 sinks, 15.5 sinks per leaf, and
7 to 9 levels (release 1.1's tree stage). The top's tree has 966 buffers and
draws 5.537 mW: 714 behind its gates (705 ``BUFx12f``, 3.959 mW) and 252 on
the root trees of ``clk`` and ``cfg_clk`` (1.578 mW).

7 The Top's Buffers by Cause
============================

The top placed 53,685 standard cells against 28,117 synthesized in release
1.0 (the layout that release 1.1's ECO started from), and 53,820 against
28,700 in release 1.1's ECO. The table below counts the COMPONENTS of both
final DEFs by instance name, and gives the power of each group on the
window from the top run (1.1 layout).

====================================  =======  =======  =========  =============
Group (name pattern)                  1.0 top  1.1 top  Window mW  Added at
====================================  =======  =======  =========  =============
slew and load (``load_slew``)         12,211   12,147   8.043      groute
timing (``rebuffer``, ``split``)      8,429    8,457    4.751      place
hold (``hold``)                       2,852    2,857    0.368      cts, groute
clock tree (``clkbuf``, trunk)        960      966      5.537      cts
port buffers (``input``, ``output``)  726      726      0.282      place
long wire (``max_length``, ``wire``)  77       76       0.053      place, groute
remapped logic (``remap``)            287      287      0.039      cts, groute
ECO logic (``eco_``)                  0        248      0.018      ECO
ties                                  162      156      0          place
synthesized BUF and INV               5,483    5,467    1.087      synthesis
synthesized logic, flops and gates    22,498   22,433   13.607     synthesis
all standard cells                    53,685   53,820   33.785
====================================  =======  =======  =========  =============

The stage column comes from the 1.0 top's stage DEFs: 87 ``load_slew``
cells stood after placement and 12,209 after the repair on global routes,
which inserted 12,361 buffers on 11,649 nets. By the repair's own count,
11,103 of the nets it treated run into or over the tiles and were buffered
to steepen their edges against noise from neighbouring wires, a margin that
no limit of the project asks for, and 1,699 were long wires. The loads of
the 1.1 top's 12,223 slew and long-wire buffers, from ``power_split.py``,
are listed below. 7,527 of them have a single load.

=========================  ======  =====
Load                       Cells   mW
=========================  ======  =====
logic, flops or gates      8,650   5.748
another slew buffer        2,132   1.396
a tile or SRAM pin         1,423   0.952
a port                     18      0
=========================  ======  =====

These buffers are the largest single cause at the top (24% of its own
logic).

8 Cluster Case at Tile 5
========================

The cluster case streams one pass of 256 records over block 3, and the
four stored atoms of tile 5 lie within 2,000 units of each other. The
reference model, run on the committed case, keeps 760 of the 1,221 pairs
in tile 5 (426 far, 334 near) and 26 to 128 in each other tile, so tile 5
is the busiest. The locked limits name the workload run, so the tile was
priced with a configuration of its own
(``signoff/pie_tile_cluster.toml``). It carries the kind, kit,
cells and clocks of the tile's locked limits and the rest of the tile's
configuration unchanged, and its design file differs from the tile's only
in the bench instance, ``bench.dut.u_tile_5``. Its power table is
``test=cluster`` from ``stream_start_ns`` to ``stream_end_ns``. The command
took it and ran it.

The cluster run printed a window of 2153.876 to 2793.812 ns (639.936 ns,
704 cycles, 0.36 records per cycle, because tile 5 holds back the stream).
The figures are listed below beside the workload's at ``u_tile_0``.

=====================  ===========  ===========
Figure                 Workload,    Cluster,
                       u_tile_0     u_tile_5
=====================  ===========  ===========
power mW               25.133       15.040
clock tree mW          4.749        3.389
clock gates mW         0.276        0.237
flops mW               9.540        5.624
logic mW               7.280        4.004
repair mW              3.288        1.785
leakage mW             0.395        0.409
gate enable, weighted  17.2%        9.8%
window ns              1897.083     639.936
energy nJ              47.680       9.625
=====================  ===========  ===========

The busiest tile of the cluster case draws 60% of the workload tile's
power, because the stream slows to the pace of its pair queues and the
filter stages, open 97.9% of the cycles on the workload, are open 35.4%
here. Its units are led by ``u_window`` (4.973 mW, 33%), ``g_narrow``
(2.789 mW, 19%) and ``u_filter`` (1.889 mW, 13%). The root clock tree
costs the same 1.436 mW in both cases, and makes 9.6% of the tile here.
The workload therefore stays the case to budget against, and the clock
levers carry over to the cluster case at about the same milliwatts, where
the data enables of ``u_filter`` save less.

9 Causes by Milliwatts
======================

The causes are ranked below by their power on the window at their own
level.

====  =================================================  ======  ======
Rank  Cause                                              Level   mW
====  =================================================  ======  ======
1     slew buffers of the repair on global routes        top     8.043
2     flops of ``u_crossbar`` and ``u_feeder``, clocked   top     5.295
      on 62% and 84% of cycles for 14% and 17% data
      toggles
3     timing rebuffers from placement                    top     4.751
4     flops of ``u_filter`` and ``g_narrow``, clocked     tile    4.116
      on 98% and 57% of cycles for 18% and 12% data
      toggles
5     gated clock trees of ``BUFx12f``                   top     3.959
6     gated clock trees of ``BUFx12f`` and ``BUFx12``     tile    3.312
7     timing rebuffers                                   tile    1.940
8     root clock trees (252 and 89 buffers)              both    1.578,
                                                                 1.436
9     port buffers                                       tile    0.862
10    flops of ``u_slots`` and ``u_registers``, whose D   tile    0.788
      toggles on 20% of cycles with no clock, and the
      logic of ``u_slots``
====  =================================================  ======  ======

The figure of a cause is the power of the cells it acts on, of which a
lever can save only a part.

Leakage is small on the window (0.395 mW in the tile, of which 0.302 mW in
its 12,050 SLVT cells), and hold buffers cost 0.42 and 0.37 mW.

10 Budget for Release 1.2
=========================

The budget splits each level's 10% over four levers. Each lever's share is
a part of the cause that it acts on, and no lever counts on another.

======================  ==============  ====  ======================  ====
Lever                   Tile base       Tile  Top base                Top
                        mW              mW    mW                      mW
======================  ==============  ====  ======================  ====
clock trees             4.749 (tree)    1.00  5.537 (tree)            1.00
the top's buffers       none            0     8.096 (slew)            1.60
data enables            9.540 (flops)   1.00  10.385 (flops)          0.40
recovery after route    3.288 (repair)  0.52  5.119 (rebuffer, hold)  0.40
total                                   2.52                          3.40
target (10% of window)                  2.51                          3.38
======================  ==============  ====  ======================  ====

Clock trees. In the tile, the gated trees take 1,462 of the 1,551 buffers,
all ``BUFx12f`` and ``BUFx12`` in SLVT. Smaller buffers and larger leaves
should save about 30% of the gated trees and a little of the root tree,
which gives 1.0 mW of 4.75. At the top, the 705 ``BUFx12f`` behind the
gates (3.96 mW) are the target for the same 1.0 mW.

The top's buffers. The slew buffers of the repair on global routes draw
8.04 mW. Limiting that repair to the limits that the project's constraints
state, and leaving out the buffering for edges over the tiles, should
remove many of the 10,782 that drive logic or another slew buffer rather
than a block pin. The budget takes 1.6 mW, 20%, because some of them also
carry timing across the spine.

Data enables. The flops of ``u_filter`` are clocked on 97.9% of the cycles
while their data toggles on 17.7%, and those of ``g_narrow``, ``u_leg_port``
and ``u_far_issue`` on 52 to 73% for 12 to 18%. Finer gates or an enable
per register group cut their clock power, and holding the D inputs of
``u_slots``, ``u_registers`` and ``u_input_fifo`` still where nothing is
captured saves the rest. 1.0 mW of the tile's 9.54 mW of flops is asked. At
the top, ``u_crossbar`` and ``u_feeder`` (62% and 84% of clocks, 14% and
17% of data) give 0.4 mW.

Recovery after route. Downsizing and removing buffers with positive slack
once the layout is routed, on the tile's 3.29 mW of repair cells (rebuffers
1.94, port buffers 0.86) and the top's 5.12 mW of rebuffers and hold cells,
gives 0.52 and 0.40 mW.

11 What Was Not Run
===================

* No whole sign-off run was made, and no layout was rebuilt. Each level ran
  the power check alone, so all three verdicts are PARTIAL.
* The top's check did not count the tiles, because the tile's run was a
  power-only run (section 2). The top's own logic is unaffected, and the
  top's total with tiles is derived, not measured.
* The tile's power is that of ``u_tile_0``, the bench instance of the
  locked configuration. The other seven tiles were simulated but not
  priced on the workload. Section 8 prices tile 5 on the cluster case
  alone.
* IR drop on the window was not run.
* The unit of a flat cell is an attribution by connectivity, not a fact of
  the netlist. Cells that feed several units count once, with the unit of
  most of their loads.
* The levers' shares in section 10 are estimates from the tables above.
  None was tried in a layout.
* ``power_split.py`` was seen to exit 1 on an instance table with a cut
  line and on a run folder without its activity file.

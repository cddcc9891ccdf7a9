.. ============================================================================
.. signoff.rst : whole sign-off runs of both levels
.. ============================================================================

===================
Sign-off Runs
===================

1 Runs
======

Each whole run below is ``signoff run signoff/NAME.toml``, one at a time
under the sign-off lock, with 4 jobs up to tile-3 and top-4 and 14 jobs
from then on. Runs tile-4 and top-6 are those of the closing run (section
7), made by one ``make signoff`` in a fresh clone. The failing items of the
latest run of each level would stand in ``signoff/pending``, which is
empty.

==========  ============================  ===============  ==========  ==================
Run         Layout                        Verdict          Minutes     Record
==========  ============================  ===============  ==========  ==================
top-1       top route on placed-tile      FAIL             about 60    this file
            views (commit fca4299)
tile-1      tile-route-1 (deeb508)        FAIL             59          tile-route-1
tile-2      tile-route-2 (7622979)        FAIL, gatesim    92          tile-route-2
top-2       restitched chains             stopped          \-          top_signoff
top-3       routed tile views             stopped in drc   \-          top_signoff
tile-3      rebuilt tile (cd2e4f5)        PASS             90          this file
top-4       rebuilt top (e024a0f)         stopped          \-          this file
top-5       rebuilt top (79fff4c)         PASS             60          this file
tile-4      closing run (3695629)         PASS             81          this file
top-6       closing run (3695629)         PASS             88          this file
tile-5      release 1.1 run (8540160)     PASS             64          this file
eco-top-1   release 1.1 run (8540160)     PASS             72          this file
tile-6      1.2 recording (c2579a9)       FAIL, ir         63          this file
top-7       1.2 recording (c2579a9)       FAIL, 4 checks   91          this file
tile-7      1.2 second build (6280622)    FAIL, pending    \-          this file
tile-8      1.2 second build (6280622)    stopped, memory  \-          this file
tile-9      1.2 second record (6280622)   PASS             53          this file
top-8       1.2 second record (6280622)   PASS             74          this file
tile-10     1.2 clone without the lock    PASS, lock N/A   about 50    this file
            (4db42a4)
top-9       1.2 clone without the lock    stopped          \-          this file
tile-11     release 1.2 run (4db42a4)     PASS             50          this file
top-10      release 1.2 run (4db42a4)     PASS             70          this file
==========  ============================  ===============  ==========  ==================

2 Top, First Run
================

The first whole top run (``-D tile_views=build/oolong_pie/views``) passed
lock, bench, coverage, gatesim, size, equiv, rtl, structure, placement,
macros, grid, routing, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and goals. Its figures included:

.. code-block:: text

   setup_slack_func_SS_ns=0.043265  hold_slack_func_FF_ns=-0.024757
   clock_latency_ns=0.5038  clock_skew_ns=0.0539  port_skew_ns=0.0322
   clock_slew_ps=35.54  router_violations=0  synth_cells=28546
   bench_atoms_per_cycle=0.9808  bench_interactions_per_cycle=7.8161

The failing items, their causes and what followed are listed below.

==================  ===================================================  =====================
Item                Cause                                                Followed by
==================  ===================================================  =====================
design:macros       ``pie_tile`` was missing from the design's macro     design.json, 55bc22f
                    list
mutants:all         23 of 30 caught (76.7%, bar 85%): Manhattan face     faces case; 27 of 30
                    ties, one register alias, table segments             in ci_top
crossings           3,267 crossings of the register port and resets      crossing entries,
                    with no entry                                        3452616
slack hold FF       267 ends, worst -24.8 ps, ``load_data[80]``           top_hold.rst
slack pulse_width   8 tile clock pins, -3.46 ns against the placed       routed tile views
                    tile's view
power, ir, drc,     the configuration named no tile GDS                  routed tile GDS
lvs, levels
record              no row in ``runs/signoff.csv``                       open
==================  ===================================================  =====================

A second whole top run on the routed tile's views and GDS, with these
fixes, was still running when this record was written.

3 Tile, First Run
=================

The first whole tile run is described in ``tile-route-1.rst``. It passed
placement, grid, routing, drc, lvs, slack, electrical, sdc, constrained
and exceptions, with setup slack +23.6 ps at SS and hold slack +7.0 ps at
FF. It failed the bench group for want of the SRAM model, equivalence on
``partial_data[15]`` and one input-FIFO bit after the scan restitch, the
unread reserved inputs, and a clock slew of 67.5 ps at TT. Each has a fix
in the second routed tile (commit 7622979), whose whole run had not
finished when this record was written.

4 Tile, Third Run
=================

Both levels were rebuilt from the committed scripts on a new machine, with
an empty build folder, at commit cd2e4f5. ``make views-tile`` took 4 min
36 s from synthesis to the views, and every stage gave the figures of
tile-route-2 (+9.3 ps setup at SS, +7.6 ps hold at FF in the flow). The run
was ``signoff run signoff/pie_tile.toml -j 4 --record`` under the lock. The
bench's reset now falls at 0.1 ns (``gatesim_reset.rst``), which was the
only change against tile-2 that the run reads.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 5139 s
   PASS  mutants      2 of 2 items passed, 5388 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pie_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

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
drc_stock_markers        18,747
lines, branches          100%, 100%
mutants, control         100%, 100%
rtl_simulation_s         40.1
=======================  ===============

The figures in ``runs/signoff.csv`` came out equal to those of tile-2. The
bench's eleven runs took 40.1 s together in this run, on a machine that
also ran the top's timing, against the 40 s that the bench should stay
under. The same runs took 32.3 s in all on one otherwise idle core. The
drc check read 44 of the die's 216 windows of 10 um.

5 Top, Fourth and Fifth Runs
============================

The top was rebuilt with the tile at commit cd2e4f5. ``make gds-top`` took
5 min 51 s from synthesis to the GDS, with +35.8 ps setup at SS and +10.2
ps hold at FF in the flow. Both runs were ``signoff run
signoff/oolong_pie.toml --record`` under the lock, the first with ``-j 4``
and the second with ``-j 14``.

Run top-4 read a pending list that still held rows for lvs, power, ir,
levels and record, although ``--only`` runs had shown them passing. A row
under which nothing fails fails its check, and lvs failed so. The run was
also running drc one window at a time: 5 of 489 windows in 10 minutes,
since the other checks held three of its four jobs. It was stopped after
34 minutes, the rows were removed, and top-5 was started with 14 jobs.

Run top-5 passed every check. Its drc cut 489 of the die's 2,444 windows
of 10 um in about 20 minutes and ran the deck on them in about 31, 14 at a
time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oolong_pie: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

=========================  ===============
Figure                     Value
=========================  ===============
setup_slack_func_SS_ns     0.031160
hold_slack_func_FF_ns      0.008421
setup_slack_shift_SS_ns    0.655496
clock_latency_ns           0.515
clock_skew_ns              0.053
port_skew_ns               0.034
clock_slew_ps              37.2
ir_drop_pct                1.96
power_mw                   185.5
utilisation_pct            79.7
drc_violations             0
drc_stock_markers          356,784
router_violations          0
lines, branches            100%, 99.6%
mutants, control           86.7%, 90%
rtl_simulation_s           37.0
=========================  ===============

6 Not Run Before the Closing Run
=================================

Up to this point ``make signoff`` had not been run in one call from a clean
checkout (section 7 records the call that followed). Its
steps were run one at a time from an empty build folder: the two flows,
tile-3, top-5 and each target of ``make checks``. The bench's sharper reset
check of commit dd3a076 came after both whole runs, so their bench, gatesim
and mutant items were run on the bench before it. With that check,
``--only gatesim`` runs at commit b128f94 passed 22 of 22 items at each
level, and CI's runs at the same commit passed bench, coverage and mutants
at both levels (top mutants 90% and 90%). The drc checks read a
fifth of each die, drawn by the sign-off command.

7 Closing Run
=============

The closing run is one call of ``make signoff`` in a fresh clone of the
repository, with ``build/`` a link to an empty folder under
``/var/cache``. It builds both levels and the hand-off views from the
committed scripts, runs the sign-off command at the tile and then the top,
each with 14 jobs, and then ``make checks``. Three calls were made on the
new machine of 2026-12-20.

==========  =======  =========================================================
Call        Commit   Result
==========  =======  =========================================================
1, 12:53    98b667f  stopped in the top's clock-tree stage after 12 min: the
                     top read the estimated tile views
2, 13:12    3695629  both levels and the hand-off built in 16 min; the sign-off
                     command refused ``--record`` with ``--release``, and the
                     call was stopped in its checks
3, 13:35    3695629  tile-4 and top-6 SIGNOFF PASS, in 81 and
                     88 min; checks not reached at the stop
==========  =======  =========================================================

In the first call the top's flow had chosen the tile's views when make read
the makefiles, before the tile existed, and took the estimated views, whose
timing model has no clock-tree path; its clock-tree stage stopped on that.
``make signoff`` now builds each level in a make of its own (commit
3695629). The second call, in a fresh clone at that commit, built the tile
to its views and GDS in 7 min 4 s, the top to its GDS in 6 min 49 s and the
hand-off in 2 min 19 s. Both sign-off runs then stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``, since the call asked for ``--release`` too. The
third call, in the same clone with ``--record`` alone, found both levels
and the hand-off up to date and went on to the sign-off runs and the
checks. No file of the clone changed between the calls. Both final DEFs of
the clone are byte for byte those of the rebuild in the working folder that
morning.

The tile's run, tile-4, took 81 min from 13:35 to 14:57 with 14 jobs. Its
longest checks were ir (4,864 s), power (4,491 s), the timing audit (about
3,600 s) and gatesim (2,999 s).

.. code-block:: text

   PASS  bench        14 of 14 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 2072 s
   PASS  gatesim      22 of 22 items passed, 2999 s
   PASS  ir           2 of 2 items passed, 4864 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pie_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

=======================  ============
Figure                   tile-4
=======================  ============
setup_slack_func_SS_ns   0.027571
hold_slack_func_FF_ns    0.006956
setup_slack_shift_SS_ns  2.48217
clock_latency_ns         0.215
clock_skew_ns            0.025
clock_slew_ps            28.2
ir_drop_pct              0.247
power_mw                 10.71
die_area_um2             21,453.4
drc_violations           0
lines, branches          100%, 100%
mutants, control         100%, 100%
rtl_simulation_s         37.7
=======================  ============

The top's run, top-6, started at 14:58 and gave SIGNOFF PASS at 16:25 with
14 jobs; its drc was the last check to end. The call's ``make checks``,
which follows it, was not reached before this session had to land. The
call recorded both levels' figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS oolong_pie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ============
Figure                     top-6
=========================  ============
setup_slack_func_SS_ns     0.031160
hold_slack_func_FF_ns      0.008421
setup_slack_shift_SS_ns    0.655496
clock_latency_ns           0.515
clock_skew_ns              0.053
port_skew_ns               0.034
ir_drop_pct                1.96
power_mw                   189.5
die_area_um2               242,377
drc_violations             0
rtl_simulation_s           37.7
=========================  ============

``make checks`` was run on the working folder's layouts, whose final DEFs
are byte for byte those of the clone, while top-6 ran. All passed:
floorplan and scan 32 of 32, scan shift 89 of 89, reset four-state 6 of 6,
flat timing +16.5 ps setup at SS and +6.2 ps hold at FF in both modes,
clock insertion 525.9 ps and skew 60.2 ps, SLVT share 16.77%, IR 1.00% on
``VDD`` and 1.25% on ``VSS``, and the hand-off views 71 of 71.

Not run or not judged: the release bars (``--release``), which compare
figures with a record written in a run of its own; its call's checks; the drc checks read a fifth of each die, in windows
that the command draws; the scan shift simulation has no delays.

8 Release Run
=============

The release run is one call of ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone at commit 12d921e, with ``build/`` a link to
an empty folder under ``/var/cache``. It started at 16:47 on 2026-12-20
and ended at 19:02 with exit status 0, after 135 min 18 s. With
``--release`` the sign-off command applies its release bars, allows no open
item, and compares each level's main figures with ``runs/signoff.csv``, as
written by the closing run of section 7.

==================================  =============  ===========
Step                                Ended          Time
==================================  =============  ===========
tile, synthesis to views and GDS    16:52:25       5 min 6 s
top, synthesis to GDS               16:56:57       4 min 32 s
hand-off views, 31 files            16:58:28       1 min 31 s
tile sign-off, 14 jobs              17:51:46       53 min 18 s
top sign-off, 14 jobs               18:52:08       60 min 22 s
``make checks``                     19:02:36       10 min 28 s
==================================  =============  ===========

Both final DEFs are byte for byte those of the closing run. The verdict
lines:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3602 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oolong_pie: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports hold ``release: true`` and no check that was not run. The
figures are those of the closing run, apart from the bench's time, which
the record does not compare:

=========================  ============  ============
Figure                     pie_tile      oolong_pie
=========================  ============  ============
setup_slack_func_SS_ns     0.027571      0.031160
hold_slack_func_FF_ns      0.006956      0.008421
setup_slack_shift_SS_ns    2.48217       0.655496
clock_latency_ns           0.215         0.515
clock_skew_ns              0.025         0.053
port_skew_ns               0.008         0.034
ir_drop_pct                0.247         1.957
power_mw                   10.71         189.48
die_area_um2               21,453.4      242,377
drc_violations             0             0
lines, branches            100%, 100%    100%, 100%
mutants, control           100%, 100%    90%, 95%
rtl_simulation_s           22.7          25.3
=========================  ============  ============

The top's clock arrival at the port registers was 400.9 ps at TT and
336.7 ps at FF. The call's ``make checks`` passed every item:

.. code-block:: text

   check-floorplan    32 passed, 0 failed
   check-scan-shift   89 passed, 0 failed
   check-reset-x       6 passed, 0 failed
   check-flat-timing  12 passed, 0 failed   setup.func.SS 16.5 ps, hold.func.FF 6.2 ps
   check-clock-tree    3 passed, 0 failed   insertion 525.9 ps, skew 60.2 ps
   check-slvt          1 passed, 0 failed   16.77 %
   check-ir            6 passed, 0 failed   VDD 1.00%, VSS 1.25%
   check-handoff      71 passed, 0 failed

Not run or not judged: the drc checks read a fifth of each die, in windows
that the command draws (216 windows of the tile and 2,444 of the top, 44
and 489 of them read); no ``[[fault]]`` is listed, so the faults check had
nothing to plant; the scan shift simulation has no delays.

9 Release Run of 1.1
====================

The release run of release 1.1 is one call of ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone at commit 8540160, with
``build/`` a link to an empty folder under ``/var/cache``. It started at
01:16 on 2026-12-21 and ended at 04:03 with exit status 0,
after 167 min 1 s. The call built the tile and the 1.0 top, held both 1.0
DEFs to their released sums, made the ECO on the 1.0 top, built the
hand-off views of 1.1, and then ran the sign-off command with its release
bars at the tile and at the ECO'd top, and the project's checks. The ECO'd
top's figures were compared with those written by its recording runs
(Release 1.1 ECO Runs, section 5).

==================================  =============  ===========
Step                                Ended          Time
==================================  =============  ===========
tile, synthesis to views and GDS    01:22:05       5 min 36 s
1.0 top, synthesis to GDS           01:28:47       6 min 42 s
1.0 DEF sums                        01:28:48       1 s
ECO, patched synthesis to GDS       01:32:12       3 min 24 s
hand-off views of 1.1, 31 files     01:34:54       2 min 42 s
tile sign-off, 14 jobs              02:39:15       64 min 21 s
ECO'd top sign-off, 14 jobs         03:51:15       72 min 0 s
``make checks``                     04:03:30       12 min 15 s
==================================  =============  ===========

The rebuilt 1.0 DEFs have the sums of release 1.0 (``eco/base.sha256``):

.. code-block:: text

   dde3c9d0fd93e42f27a474c8140b9b2da2878956384cbd5a610930e25b8d2679  build/pie_tile/final.def
   ac699f5e33351b209f3718a91bcf4e8127bc45c3aba1e31111278fde2caf1f38  build/oolong_pie/final.def

The ECO'd top's final DEF has SHA-256 ``46b94ca1d573...``, byte for byte
that of the ECO run made in the working tree before the call. The verdict
lines:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pie_tile: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4298 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oolong_pie_eco: 30 passed; not applicable: lock, antenna,
   rebuilt, faults

The lock check was not applicable in the clone, because the locked files
are kept beside the working tree, not beside the clone. It passed in the
working tree at the same commit in the ECO'd top's recording run.

Both reports hold ``release: true``. The ECO'd top's figures equal those
of its recording runs, and the tile's those of release 1.0, apart from the
bench's time, which the record does not compare:

=========================  ============  ==============
Figure                     pie_tile      oolong_pie_eco
=========================  ============  ==============
setup_slack_func_SS_ns     0.027571      0.018716
hold_slack_func_FF_ns      0.006956      0.008073
setup_slack_shift_SS_ns    2.48217       0.582197
clock_latency_ns           0.215         0.515
clock_skew_ns              0.025         0.053
port_skew_ns               0.008         0.034
ir_drop_pct                0.247         1.957
power_mw                   10.71         189.45
die_area_um2               21,453.4      242,377
drc_violations             0             0
cells_added                \-            354
cells_removed              \-            219
cells_moved, resized       \-            0, 0
nets_rerouted              \-            1,339
lines, branches            100%, 100%    100%, 100%
mutants, control           100%, 100%    90%, 95%
rtl_simulation_s           33.3          27.2
=========================  ============  ==============

The ECO'd top's goals passed: no base cell moved and 354 cells added
against at most 400. Its mutant survivors are release 1.0's four (18, 22, 29
and 108 here, where 29 was 28 in 1.0's draw), answered in Surviving
Mutants.
The one mutant drawn in the new count (``taken[3]`` stuck at 0) was caught
by the sorted run.

The call's ``make checks`` ran on the ECO'd top and the tile and passed
every item:

.. code-block:: text

   check-eco-base     both 1.0 DEFs OK
   equiv-eco          EQUIVALENT (exit 0)
   check-floorplan    32 passed, 0 failed   clk chains 1,502 to 1,510, spread 8
   check-scan-shift   89 passed, 0 failed
   check-reset-x       6 passed, 0 failed
   check-flat-timing  12 passed, 0 failed   setup.func.SS 5.1 ps, hold.func.FF 6.8 ps
   check-clock-tree    3 passed, 0 failed   insertion 526.0 ps, skew 60.4 ps
   check-slvt          1 passed, 0 failed   16.77 %
   check-ir            6 passed, 0 failed   VDD 1.00%, VSS 1.25%
   check-handoff      71 passed, 0 failed

Not run or not judged: the drc checks read a part of each die, in windows
that the command draws; no ``[[fault]]`` is listed, so the faults check
had nothing to plant; the scan shift simulation has no delays; the
planted faults of the near-pair count (``make test-eco-bench``) were run
once in the working tree, not in this call.

10 Planted Faults of the ECO'd Top
==================================

After release 1.1 the ECO'd top's configuration gained four ``[[fault]]``
entries (``tests/cases/signoff_faults/README.rst``). The configuration was
then run whole once with the release bars, ``signoff run
signoff/oolong_pie_eco.toml -j 14 --release``, in the working tree with
the configuration of commit 21f21fd. Its build was the one from before the
release call, whose ECO'd DEF equals the release build's. The run started
at 05:20 on 2026-12-21 and took 78 min 51 s. The design, its build and every other
check's inputs were those of release 1.1.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  drc          3 of 3 items passed, 4238 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 474 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oolong_pie_eco: 32 passed; not applicable: antenna, rebuilt

Each fault failed its check on the planted copy and passed on the clean
one:

.. code-block:: text

   near_count_wraps            caught by bench:run/test=workload: NEAR_COUNT during the run fell from 755 to 140
   near_count_kept_over_start  caught by bench:run/test=registers,seed=3: NEAR_COUNT after run 3, during
                               the unload (address 012) read 000007d8 expected 000003bb
   base_cell_moved             caught by frozen:placement: 1 changes: _47677_ (was 144.828 223.56 R0,
                               is 144.882 223.56 R0)
   count_bits_crossed          caught by equiv:registers: 32 of 10592 registers' next states differ
                               from the synthesised netlist

The figures equal those of section 9: setup +18.7 ps at SS, hold +8.1 ps
at FF, power 189.45 mW, 354 cells added and 0 moved. The tile was not run
again, since neither it nor its configuration changed. The faults' copies
lack 203 built files of over 1 MB that no fault reads, as the command
notes for a project over 3 GB.

11 Recording Run of 1.2
=======================

The first whole run of release 1.2 is one call of ``make signoff
SIGNOFF_FLAGS=--record`` in the mainline's build at commit c2579a9, after
``make views-tile`` and ``make gds-top`` had built both levels there. It
started at 11:55 on 2026-12-21. The tile's run ended at 12:58 and the
top's at 14:29, each with 14 jobs, while trial builds and other runs
shared the machine; ``make checks`` followed. It wrote the main figures of
both levels to ``runs/signoff.csv``. Neither level signed off:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3290 s
           fail drop/VDD: 0.54571 % (at most 0.5), 3.82 mV at output293 (48.222, 2.43)
   SIGNOFF FAIL pie_tile (not signed off): 27 passed; failed: ir; not applicable: frozen,
                macros, antenna, rebuilt, levels, record

   FAIL  gatesim      0 of 22 items passed, 437 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        7 of 10 items passed, 0 s
           fail clock_arrival_clk_func_SS_ns/min: 0.50553 (at least 0.51)
           fail clock_arrival_clk_func_TT_ns/min: 0.39251 (at least 0.396)
           fail clock_arrival_clk_func_FF_ns/min: 0.32813 (at least 0.332)
   ERROR faults       3 of 4 items passed, 389 s
           error clock_tree_in_rvt: fails = 'goals' is not a check that can catch a fault
   SIGNOFF FAIL oolong_pie (not signed off): 26 passed; failed: gatesim, levels, goals,
                faults; not applicable: frozen, antenna, rebuilt, record

What each failure was and what followed:

* Tile drop. The drop analysis takes the power of the stream window, 22.46
  mW, where release 1.1's was judged at its whole run's 10.71 mW (0.25%).
  The worst node lies on the VDD rail that the two rows at the pin edge
  share, between two M5 straps, under a cluster of output port buffers.
  Two sites of padding on each port buffer took the drop to 0.52% in a
  trial, read by a drop analysis in OpenROAD with the run's instance
  powers (not committed; it read 0.546% on the recorded tile, as the
  command did), and an M4 strap over that rail cut the rail off in the
  power grid generator. It is listed as pending.
* Top gate-level runs. The tiles run at RTL there, from random starts, and
  the new check ``operands_loaded`` fired on start values before the first
  reset. Commit cd2101a disables it under reset; the top's gate-level runs
  then passed all 22 (``signoff --only gatesim``), and the tile's
  synthesized netlist is byte for byte the same.
* Clock arrival. The recovery stage reached its aim within 1 ps in its
  own terms (500.3, 387.6 and 323.3 ps), but sign-off read 5.2, 4.9 and
  4.8 ps more, where it had read 14.2, 13.4 and 12.9 ps more on the build
  from which the aim was taken. The mean lies 4 to 5 ps under each window.
  It is listed as pending.
* Faults. The command takes no fault against a goal, so the fault is taken
  out, and the arrival has no check of the project's own yet.
* Levels follows from the tile's run.

The figures of both runs are listed below.

=========================  ============  ============
Figure                     pie_tile      oolong_pie
=========================  ============  ============
setup_slack_func_SS_ns     0.010317      0.017621
hold_slack_func_FF_ns      0.008124      0.009494
setup_slack_shift_SS_ns    2.478747      0.635554
clock_arrival_clk, SS      0.2009        0.5055
clock_arrival_clk, TT      0.1537        0.3925
clock_arrival_clk, FF      0.1291        0.3281
clock_skew_ns              0.041         0.056
port_skew_ns               0.013         0.028
ir_drop_pct                0.546         2.158
power_mw                   22.457        298.260
macro_power_mw             0             268.369
own_power_mw               \-            29.891
die_area_um2               21,453.4      242,377
placed_cells               70,743        42,336
drc_violations             0             0
lines, branches            100%, 100%    100%, 100%
mutants, control           100%, 100%    90%, 95%
rtl_simulation_s           33.6          28.8
=========================  ============  ============

The top's macro power is the eight SRAMs (88.71 mW) and the eight tiles at
the tile run's 22.457 mW each.

The call's ``make checks`` stopped at the flat timing check, so the
remaining checks were run by hand on the same build with ``make -k
check-clock-tree check-slvt check-ir check-pins check-handoff``:

.. code-block:: text

   equiv-top          EQUIVALENT (exit 0)
   check-floorplan    34 passed, 0 failed
   check-scan-shift   89 passed, 0 failed
   check-reset-x       6 passed, 0 failed
   check-flat-timing  11 passed, 1 failed   FAIL setup.func.SS -2.3 ps, hold.func.FF 8.2 ps
   check-clock-tree    3 passed, 0 failed
   check-slvt          1 passed, 0 failed
   check-ir            6 passed, 0 failed
   check-pins         FAIL pins.oolong_pie, 595 differences from release 1.1
   check-handoff      71 passed, 0 failed

Flat timing's worst setup path at SS runs inside ``u_tile_0``, from
``g_narrow[0].u_pipeline.s6_qf_high[6]`` to ``s7_g[23]`` through 22
cells, 11 of them full adders, at -2.3 ps; the same path of ``u_tile_2``
and the tiles' ``u_full_pipeline.s3_distance_sq[31]`` follow at -2.3 and
-1.5 ps. Its launch register lies behind the narrow pipeline's stage-6
gate and its capture register behind stage 7's, clocked 25 ps earlier
after reconvergence. The tile alone reads +5.3 ps on the same path group in
its recovery stage and +10.3 ps in sign-off, since the recovery stage
swaps cells to LVT down to a floor of 6 ps of its own setup; the flat run
reads 7.6 ps less than the stage. Release 1.1's flat worst path ran
through the top's near-pair count (Release 1.1 ECO Runs, section 7).

The top's pins differ from release 1.1's, since its floorplan placed them
by the netlist's connections, which the crossbar's new enable and the
repair changed. A trial floorplan that placed all 735 signal pins from
release 1.1's list (built in a folder of its own, not committed) reached
the recovery stage, whose tree then read 510.3, 401.4 and 340.6 ps in the
stage's own terms with every buffer in SLVT; no share of the tree and no
trunk choice came within 4 ps of its aim (best 492.8, 389.8 and 334.3 ps),
so the stage stopped, as it is written to. The pins and the arrival are
therefore open together.

12 Second Recording Run of 1.2
==============================

The items that the first recording run left open were mended in commits
83214b4 to 6280622, and both levels were built again in the mainline's
build: the tile with ``make views-tile`` and the top, whose pins had
moved, with ``make gds-top``. A second top build of the same commit, made
by another make call with the default cores, came out with the same
recovery figures to 0.1 ps. The tile's sign-off ran three times with
``--record`` on that build: the first run read every item but one as
passed and failed on the pending row of the drop, under which nothing
failed any more; the row was removed (commit e13a6af); the second run
stopped after its first checks when the machine ran out of memory with a
CI run beside it, and is not counted; the third is the one recorded here.
The top's sign-off followed with ``--record``.

What changed against section 11, and what it gave:

* Tile drop. M3 straps, two tracks a pair, join the M2 rails midway
  between the M5 pairs (commit 83214b4), so that the rail under the
  output port buffers shares its current with the rails above and below.
  A drop analysis in OpenROAD of the first recording build's layout with
  that run's instance powers read 0.546% with the old grid and 0.355% with
  the straps; the rebuilt tile read 0.340% on VDD and 0.255% on VSS in
  sign-off, at the window's 22.33 mW.
* Flat timing. The tile's recovery stage keeps 14 ps of setup at SS in
  place of 6 (commit 83214b4); it reached 14.0 ps.
* Top pins. The floorplan writes each of release 1.1's 735 pin rectangles
  from its list (commits c80a81b and 6280622). Placing each pin by its
  centre first rounded the 0.069 um sides to 0.070 um, which the pin check
  found on 734 pins.
* Top arrival. The layout tool's extraction leaves out the kit's via
  resistances (its SPEF of the first recording build was the same byte
  for byte with them set and without); timed on it the mean read 500.4
  ps at SS where sign-off read 505.5, and OpenROAD's extraction of the same
  DEF with the kit's via resistances read 505.5. The recovery stage now
  times the routed top on that extraction and aims at 515, 401 and 337 ps
  directly (commit 0a027a7). Its second session reads the constraints
  afresh, so that the port budgets count from the register nearest the
  new mean as in sign-off; there the new tree read hold at FF at -2.5 ps
  on paths from the ports, which 50 cells of those paths (49 of them from LVT to RVT) mended by taking
  a slower twin of their threshold voltage (3.0 ps after). The stage read
  the mean at 513.2, 403.0 and 341.4 ps, with the trunk L/SL/SL/L and
  752 of 836 tree buffers in LVT; its own limit of 4 ps was missed at FF
  by 0.4 ps and reported.
* The arrival check of the project's own (``make check-arrival``, commit
  b122600) read the rebuilt top at 513.1, 402.9 and 341.4 ps and passed.

The tile's recorded run (``signoff run signoff/pie_tile.toml -j 14
--record``, from 18:28 to 19:21 on 2026-12-21, with nothing else running)
signed off:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2884 s
   SIGNOFF PASS pie_tile: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, record

Its first run, on the same build, had read the same figures. The top's
recorded run followed on the same build:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 390 s
   PASS  drc          3 of 3 items passed, 3844 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
           own_power_mw 30.078 (at most 30.4)
           clock_arrival_clk_func_SS_ns 0.51311 (0.51 to 0.52)
           clock_arrival_clk_func_TT_ns 0.4029 (0.396 to 0.406)
           clock_arrival_clk_func_FF_ns 0.34141 (0.332 to 0.342)
   SIGNOFF PASS oolong_pie: 30 passed; not applicable: frozen, antenna, rebuilt, record

It ran from 19:21 to 20:35 with 14 jobs and nothing else running. Both
power goals are met: the tile at 22.33 mW (-11.2% against 25.13) and the
top's own logic at 30.08 mW (-11.0% against 33.78). The top's whole power
was 297.40 mW, of which 267.32 mW of macros: the eight SRAMs at 88.71 mW
and the eight tiles at 22.327 mW each.

The figures of both runs are listed below.

=========================  ============  ============
Figure                     pie_tile      oolong_pie
=========================  ============  ============
setup_slack_func_SS_ns     0.017109      0.015450
hold_slack_func_FF_ns      0.007712      0.003070
setup_slack_shift_SS_ns    2.478440      0.689107
clock_arrival_clk, SS      0.1961        0.5131
clock_arrival_clk, TT      0.1497        0.4029
clock_arrival_clk, FF      0.1252        0.3414
clock_skew_ns              0.037         0.060
port_skew_ns               0.014         0.028
ir_drop_pct                0.340         2.146
power_mw                   22.327        297.400
macro_power_mw             0             267.322
own_power_mw               \-            30.078
die_area_um2               21,453.4      242,377
placed_cells               71,814        42,447
drc_violations             0             0
lines, branches            100%, 100%    100%, 100%
mutants, control           100%, 100%    90%, 95%
rtl_simulation_s           29.4          31.2
=========================  ============  ============

The project's checks ran on the mainline's build of commit 6280622, each
by its make target before the sign-off runs. The top was built twice, the
second time by a make call with the default cores, and the second top is
the one signed off; both came out of the recovery stage with the same
figures, and the arrival check's figures on the first equal sign-off's on
the second. The arrival, pin, flat-timing, floorplan, scan-shift, reset,
clock-tree and SLVT checks read the first top; equivalence, the drop, the
hand-off check and the planted faults read the second.

.. code-block:: text

   equiv-top          EQUIVALENT (exit 0)
   check-floorplan    34 passed, 0 failed
   check-scan-shift   89 passed, 0 failed
   check-reset-x       6 passed, 0 failed
   check-flat-timing  12 passed, 0 failed   setup.func.SS +2.5 ps, hold.func.FF +8.5 ps
   check-clock-tree    3 passed, 0 failed   insertion 546.0 ps, skew 71.1 ps
   check-slvt          1 passed, 0 failed   11.13% (tile 11.80%, top 2.13%)
   check-ir            6 passed, 0 failed   0.95% VDD, 1.25% VSS
   check-pins         PASS pins.pie_tile, PASS pins.oolong_pie (735 signal pins as released)
   check-arrival       3 passed, 0 failed   513.1, 402.9 and 341.4 ps
   check-handoff      71 passed, 0 failed

The planted faults of ``test-check-pins`` (4), ``test-check-ir`` (5),
``test-check-arrival`` (2), ``test-equiv-top``, ``test-check-scan-shift``
(12) and ``test-check-reset-x`` (2) were each caught on this build.

The arrival moves from build to build with the tree that the clock tree
builder makes. With every tree buffer in SLVT, the stage read 473.6, 377.5
and 324.7 ps on the build with the pins placed by centre and 507.2, 400.4
and 340.2 ps on the rebuild with the exact rectangles; the first reached
516.7, 403.2 and 338.6 ps with the whole tree in LVT. Its knobs move SS
about three times as far as FF, so a base as late as the rebuild's meets
the windows only near FF's upper edge, as it does here. Two trials in
folders of their own, with the first recording run's tile views, read
521.7, 411.9 and 350.5 ps at SLVT with the pins placed by centre, and the
same within 0.6 ps with the trunk's wires three tracks wide in place of
two, since the extraction rules give each layer one resistance per length
whatever the width; neither was kept.

Flat timing of the rebuilt levels passed all 12 items, with setup at SS
+2.5 ps and hold at FF +8.5 ps (``make check-flat-timing``, before the
sign-off runs). Release 1.2's flat worst path is now at the top: from
``u_crossbar.g_center[2].u_center.data_out[109]`` through 17 cells to the
enable of the clock gate ``u_crossbar.g_leg[6].u_switch.u_gate.u_icg``,
a gating check of the crossbar switch's enable that release 1.2 added
(commit 7409727). The gate sits near the root of its branch and is
clocked 160 ps before the registers, which leaves the enable less of the
period. The flat check times the top on the layout tool's extraction and
read 2.5 ps there, as the top's final stage did, while the recovery stage,
on OpenROAD's extraction with the kit's via resistances, kept 15 ps at SS
over the whole top. The tile's own worst path in flat timing, 7.6 ps under
its recovery stage's reading in section 11, now lies above 2.5 ps.

13 Release Run of 1.2
=====================

The release run of release 1.2 is one call of ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone at commit 4db42a4, with
``build/`` a link to an empty folder under ``/var/cache`` and an empty
HOME. It started at 22:30 on 2026-12-21 and ended at 01:10:52 on
2026-12-22 with exit status 0, after 160 min 48 s, with nothing else
running. With ``--release`` the sign-off command applies its release bars,
allows no open item, and compares each level's main figures with
``runs/signoff.csv``, as written by the second recording run (section 12).

A first call at the same commit, from 21:04, ran in a clone that had no
locked files beside it: the tile signed off with the lock check not
applicable, and the call was stopped at about 22:29 during the top's sign-off,
so that the release run would compare the locked bench and case data as
the recording runs had. Its tile figures equal those below; it is not
counted.

==================================  =============  ============
Step                                Ended          Time
==================================  =============  ============
tile, synthesis to views and GDS    22:46:48       16 min 44 s
top, synthesis to GDS               22:54:19       7 min 31 s
hand-off views                      22:57:06       2 min 47 s
tile sign-off, 14 jobs              23:47:22       50 min 16 s
top sign-off, 14 jobs               00:57:01       69 min 39 s
``make checks``                     01:10:52       13 min 51 s
==================================  =============  ============

The verdict lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        3 of 3 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2739 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 273 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pie_tile: 29 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 251 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS oolong_pie: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports hold ``release: true`` and no check that was not run. The
goals passed at both levels: the tile's power at 22.327 mW (at most
22.61) and its die at 21,453 um2; the top's own power at 30.078 mW (at
most 30.4), its die, both throughput goals, and the mean clk arrival
0.51311, 0.4029 and 0.34141 ns (windows 0.51 to 0.52, 0.396 to 0.406 and
0.332 to 0.342). The figures equal those of the second recording run,
apart from the bench's time, which the record does not compare:

=========================  ============  ============
Figure                     pie_tile      oolong_pie
=========================  ============  ============
setup_slack_func_SS_ns     0.017109      0.015450
hold_slack_func_FF_ns      0.007712      0.003070
setup_slack_shift_SS_ns    2.478444      0.689107
clock_arrival_clk, SS      0.1961        0.5131
clock_arrival_clk, TT      0.1497        0.4029
clock_arrival_clk, FF      0.1252        0.3414
clock_arrival_cfg_clk      \-            0.1027, 0.0776, 0.0633
clock_skew_ns              0.037         0.060
port_skew_ns               0.014         0.028
ir_drop_pct                0.340         2.146
power_mw                   22.327        297.400
macro_power_mw             0             267.322
own_power_mw               \-            30.078
clock_power_mw             3.576         5.153
sequential_power_mw        8.663         10.130
combinational_power_mw     10.087        14.794
leakage_power_mw           0.274         1.112
die_area_um2               21,453.4      242,377
synth_cells                62,117        28,101
placed_cells               71,814        42,447
drc_violations             0             0
lines, branches            100%, 100%    100%, 100%
mutants, control           100%, 100%    90%, 95%
rtl_simulation_s           31.1          32.7
=========================  ============  ============

The top's recovery stage in the call read the mean at 513.2, 403.0 and
341.4 ps with the trunk L/SL/SL/L and 752 of 836 tree buffers in LVT, as
in section 12, and reported its own 4 ps aim missed at FF by 0.4 ps. The
call's ``make checks`` passed every item:

.. code-block:: text

   equiv-top          EQUIVALENT (exit 0)
   check-floorplan    34 passed, 0 failed
   check-scan-shift   89 passed, 0 failed
   check-reset-x       6 passed, 0 failed
   check-flat-timing  12 passed, 0 failed   setup.func.SS 2.5 ps, hold.func.FF 8.5 ps
   check-clock-tree    3 passed, 0 failed   insertion 546.0 ps, skew 71.1 ps
   check-slvt          1 passed, 0 failed   11.13 % (tile 11.80 %, top 2.13 %)
   check-ir            6 passed, 0 failed   VDD 0.95%, VSS 1.25%
   check-pins         PASS pins.pie_tile, PASS pins.oolong_pie (735 signal pins as released)
   check-arrival       3 passed, 0 failed   513.1, 402.9 and 341.4 ps over 10,555 registers
   check-handoff      71 passed, 0 failed

Not run or not judged: the drc checks read a fifth of each die, in windows
that the command draws (44 of the tile's 216 windows and 489 of the top's
2,444); the scan shift simulation has no delays; the tile's rtl check
rests 18,505 of its 55,734 compare points on 20,000 random cycles, not on
a proof; the planted faults of the project's checks (``make test-checks``)
are not part of the call.

``make test-checks`` ran afterwards in the same clone on the call's build,
from 01:13 to 01:50, and caught every planted fault: the inverted
near-count bit in equivalence (NOT-EQUIVALENT, exit 1), 38 of the
floorplan and scan check, 12 of the scan shift check (whose unchanged case
passed), 2 of the reset check, 5 of the drop check, 4 of the pin check
and 2 of the arrival check (the trunk in RVT and a missing DEF).

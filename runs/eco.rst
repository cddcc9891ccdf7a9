.. ============================================================================
.. eco.rst : release 1.1 functional ECO on the routed 1.0 top
.. ============================================================================

=====================
Release 1.1 ECO Runs
=====================

1 Change and Patch
==================

Release 1.1 adds ``NEAR_COUNT`` and the new ``ID`` (Oolong-PIE Interface,
section 4.3) as a functional ECO on the routed top of release 1.0. The RTL
patch ``eco/rtl.patch`` adds the module ``pie_near_counter`` and changes
three files. The patched RTL is synthesized with the top's own script, and
``eco/cone_patch.py`` compares that netlist with the routed 1.0 top. It
simulates both on the same 65,536 random states, finds the registers whose
next state changed and copies their cones into the layout as far as no
routed net of the same value and the same registers and ports is found.
The ECO stage ``flow/oolong_pie/eco.tcl`` applies the patch to the routed
database. The patch of the last run is listed below.

==========================================  =====
Item                                        Count
==========================================  =====
Registers added (``u_near_counter``)        36
Register inputs changed (``u_read_data``)   32
Gates copied from the patched synthesis     248
Routed nets reused as cone inputs           256
Gates of the old read-value cone removed    219
Leaf clock buffers added                    6
Hold and repair buffers added               64
Cells added in all                          354
Base cells moved or resized                 0
Nets whose wires the stage removed          633
Nets whose wiring differs from 1.0          1,339
==========================================  =====

The last two rows differ because the router, in routing the stage's nets
again, also moved wires of their neighbours. The counts of cells added,
removed, resized and moved and of nets whose wiring differs are the
sign-off command's figures from the frozen comparison (``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved``,
``nets_rerouted``).

2 Runs
======

Each run below rebuilt the ECO stage on the same routed 1.0 top and was
judged by ``signoff run signoff/oolong_pie_eco.toml --only`` with the
checks named. The first three failed, and each fix went into the next.

=====  ==========================  =========================================  ============================================
Run    Checks run                  Result                                     Cause and fix
=====  ==========================  =========================================  ============================================
eco-1  equiv, frozen, structure,   equiv: 32 of 10,592 registers differ,      A cone input was matched to a routed reset
       crossings, size             all of ``near_count``                      net by random patterns, which never raised
                                                                              ``START``. A net is now reused only where it
                                                                              also reads the same registers and ports.
eco-2  equiv, frozen, timing       slack: hold -26.1 ps FF on a scan link     New cells were named without the escaped
                                   into ``u_sum_unit``; parasitics: 108       brackets of the database, so sign-off's
                                   nets partial                               timing lost their nets' parasitics. The
                                                                              link itself ran 275 um, to the shortest
                                                                              chain wherever it lay. Names now follow the
                                                                              database, and a new register joins the
                                                                              nearest chain within 8 flops of the shortest.
eco-3  equiv, frozen, timing       clocks: slew 71.5 ps at TT on 33 clock     Up to 6 new registers hung on each base leaf.
                                   pins, limit 60                             They now hang on 6 leaf buffers of their own,
                                                                              each of its neighbour leaf's cell and branch.
eco-4  equiv, frozen, clocks,      all passed                                 \-
       slack, electrical,
       parasitics
=====  ==========================  =========================================  ============================================

3 Timing Before and After
=========================

The slack of the 1.0 top is that of its release run at commit 12d921e. The
slack of the ECO'd top is that of the recording run of its configuration
(section 5). Figures are in ps.

=========  ======  ==========  ==========  ==========  ==========
Mode       Corner  Setup 1.0   Setup 1.1   Hold 1.0    Hold 1.1
=========  ======  ==========  ==========  ==========  ==========
func       SS      +31.2       +18.7       +22.4       +22.4
func       TT      +134.8      +134.6      +16.3       +17.1
func       FF      +185.2      +184.9      +8.4        +8.1
shift      SS      +655.5      +582.2      +22.4       +22.4
shift      TT      +730.8      +733.7      +16.3       +17.1
shift      FF      +773.2      +775.7      +8.4        +8.1
=========  ======  ==========  ==========  ==========  ==========

The new paths set the top's setup slack. The worst is the count's 32-bit
add, from ``u_near_counter.taken[0]`` to ``near_count[31]``, at +18.7 ps
at SS. The base's own worst, ``force_out_ready`` into a clock gate of the
east queue, moved from +31.2 to +30.9 ps. Hold is set by the west atom
inputs at +8.1 ps at FF, as in 1.0 (+8.4 ps), since the new paths were
repaired to the stage's hold margin of 10 ps.

The project's checks on the ECO'd top (``make checks``) gave the figures
below, beside those of the 1.0 release run.

===========================  ==============  ==============
Check                        1.0             1.1
===========================  ==============  ==============
Flat setup, SS               +16.5 ps        +5.1 ps
Flat hold, FF                +6.2 ps         +6.8 ps
Clock insertion, SS          525.9 ps        526.0 ps
Clock skew, all flops        60.2 ps         60.4 ps
SLVT share                   16.77%          16.77%
Own IR drop, VDD and VSS     1.00%, 1.25%    1.00%, 1.25%
Top clk chains               1,503 to 1,502  1,510 to 1,502
Scan shift                   89 of 89        89 of 89
Hand-off views               71 of 71        71 of 71
===========================  ==============  ==============

4 Stage Time
============

The ECO takes the patched synthesis (37 s), the netlist of the routed top
and the patch (about 40 s) and the ECO stage (about 2 min, of which the
two detailed routes take 51 s), on the top's six pinned cores. The 1.0
top's own flow from synthesis to GDS took 4 min 32 s in its release run.
The ECO's worth is not its time but that every cell of 1.0 keeps its place.

5 Recording Run
===============

``signoff run signoff/oolong_pie_eco.toml --record`` was run in two parts
with ``--only``, which renew only their own checks' figures: the logic,
timing, layout and project groups first, and the function group with power
and drop once the patched bench was in. The drc and lvs checks were left
to the release run, since they record no figure.

6 Not Checked
=============

* The ECO stage's own timing read +5.2 ps of setup where sign-off reads
  +18.7 ps; the stage repairs to its own reading, so it errs on the safe
  side there.
* The patch is found by random simulation. Equivalence, in sign-off and in
  ``make equiv-eco``, is what proves it; a wrong match would fail there.

7 Flat Setup Path of Release 1.1
================================

Flat setup slack fell from +16.5 ps in 1.0 to +5.1 ps in 1.1. The flat
timing check was run again in a clone at commit 8540160 on the rebuilt 1.0
top and on the ECO'd top, each with the routed tile at all eight tiles
(``make check-flat-timing`` with ``FLAT_TOP`` set to each build and
``FLAT_SESSIONS="SS:func FF:func"``). It read +5.1 and +16.5 ps of setup at
SS and +6.8 and +6.2 ps of hold at FF, as the release runs did, and the
worst paths were then split from ``report_checks -format
full_clock_expanded`` in the same sessions.

The worst 1.1 path is new, not a base path that moved. It runs in the
near-pair counter from ``u_near_counter.taken[0]`` to
``u_near_counter.near_count[31]`` through the count's 32-bit add, and all 25
of its gates were copied from the patched synthesis. Its logic depth limits
it: cells take 839.6 ps over 26 stages and wires 7.9 ps. The clock costs a
further 9.9 ps, because the launching and capturing registers hang on two
of the ECO's own leaf buffers (``eco_clock_4`` and ``eco_clock_3``) whose
branches part about 200 ps above them, so the 5% derates act on both
unshared branches and pessimism removal gives back only the shared trunk's
40.7 ps. The 1.0 worst path, ``force_out_ready`` into a clock gate of the
east queue, moved only from +16.5 to +15.2 ps, because the port constraints
time its input delay from another reference register in 1.1 (550.7 against
549.3 ps). Paths inside the tiles kept their slack, with clock arrivals
within 0.3 ps of 1.0.

The worst setup paths at SS are listed below (ps).

======================================================  =======  ======  =====  =====  ======
Path                                                    Release  Slack   Depth  Cells  Wires
======================================================  =======  ======  =====  =====  ======
``taken[0]`` to ``near_count[31]``                      1.1      +5.1    26     839.6  7.9
``taken[0]`` to ``near_count[30]``                      1.1      +6.7    26     838.0  8.1
``force_out_ready`` to the east queue's entry-0 gate    1.0      +16.5   7      163.9  21.1
``force_out_ready`` to the east queue's entry-0 gate    1.1      +15.2   7      163.9  21.1
``u_tile_7`` narrow stage 6 to 7 (``s7_g[24]``)         both     +17.8   26     813.2  3.3
======================================================  =======  ======  =====  =====  ======

Hold at FF stays on the same base path in both releases,
``u_reduction.u_east.u_output.data_out[24]`` to ``force_out_data[24]``, and
its 0.6 ps gain comes from the output delay's reference register. No ECO
path is among the five worst hold paths. Shift mode, the TT corner and the
sign-off command's own timing were not run for this comparison. The flat
check placed its sessions on ``CHECK_CORE_PAIRS`` (cores 0 to 3 unless set)
rather than on ``CHECK_CORES``, so these runs set it by hand.

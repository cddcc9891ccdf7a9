.. ============================================================================
.. top_buffers.rst : repair buffers and clock leaves of the top for power
.. ============================================================================

=====================================
Top Repair Buffers and Clock Leaves
=====================================

1 Design
========

The top's own cells are its logic, 10,592 flops, 163 clock gates, the clock
trunk and tree, and the buffers that repair adds. The eight tiles and eight
SRAMs are not counted. The repair at the global route (``groute.tcl``) added
12,167 buffers to the base layout, 11,990 of them ``load_slew`` cells. The
clock tree holds 762 BUFx12f in SLVT, 545 of them leaves that drive
registers.

Power in this record is ``report_power`` at TT with the clocks at their own
rate and every other net at an activity of 0.1 a period and a duty of 0.5
(``set_power_activity -global`` and ``-input``), the same in every run. It
is read on global-route estimates at that stage and on extracted wires at
the final stage. The own power is the total less the SRAMs, since the tile's
view carries no power. At this activity the base draws 38.5 mW of its own,
where release 1.1 read 15 mW over the workload run. The shares differ as
well, so the percentages below hold for this activity alone.

2 Cause
=======

Before the repair at the global route no net breaks a limit of Liberty or
the SDC. The worst slew was 292.7 ps against 320 ps, the worst capacitance
6.1 fF against 23.0 fF, and no fanout limit is set. The buffers come from
the layout tool's own noise cure, which sharpens the edges of every net into
or over a tile, and which no limit asks for:

::

   [INFO RSZ-9972] Found 10894 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 12167 buffers in 11137 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw
   wires with edges over 71.263. 94 pin(s) have such ...

After that repair the slews at the ``load_slew`` inputs are 48 ps at the
median and 76 ps at the 99th percentile at SS. The repair therefore aims at
about 71 ps, not at Liberty's 320 ps. Most nets got one buffer (12,167 in
11,137 nets), at a median of 24 um from the driver and within 54 um for 90%
of them. Of the buffers, 1,198 drive a tile pin and 842 sit behind one. The
tool counts 10,894 of the buffered nets as running into or over a tile.

The 1,746 nets with a half-perimeter over 100 um were given 35 mm of M2,
19 mm of M3, 45 mm of M4, 16 mm of M5, 44 mm of M6 and 50 mm of M7 by the
first global route. M2 has 46 ohm/um, M6 12 ohm/um. At a 71 ps aim nearly
every such net needs its buffer whatever the buffer's strength or the
wire's layer, so a stronger repeater or the upper layers moved the count
by under 7% (section 4.1).

With the cure off, the buffers go, but the drivers of the long nets carry
their wires themselves. The ``rebuffer`` cells rise from 2.2 to 4.0 mW and
the flops and logic draw more on slower edges, so the top's own power falls
by 1.1 to 1.2 mW and not by the 4 mW that the buffers drew.

The clock tree builder drives most registers from BUFx12f in SLVT
whatever buffers it is given. A buffer list or a cluster buffer in LVT,
smaller SLVT buffers, or a slew aim of 75 ps each built a different tree
(section 4.2). Four of these six runs moved the mean arrival by more than
5 ps at some corner, and the other two drew 39.03 and 39.63 mW against the
base's 39.23. Swapping the builder's own leaves to BUFx12f in LVT after the
tree keeps its shape. With all 545 leaves swapped, a routed run had the
interface registers 5.5 ps later at SS, so the leaves of the interface
registers stay in SLVT.

3 Changes
=========

The changes are as follows:

* The global route's repair runs with the noise cure off
  (``tools/top_repair.tcl``, sourced by ``groute.tcl``, in a commit of its
  own). The setting is kept in the database, so the routed repair also
  runs without it.
* ``repair_design`` at the global route keeps 50% of each slew limit in
  hand (``repair_slew_margin``), which holds the long spine nets to 160 ps
  at SS. That costs 331 buffers and 0.04 mW over the cure alone.
* After the tree, 484 of the 545 leaf buffers go from BUFx12f in SLVT to
  BUFx12f in LVT (``leaf_fast_cell``, ``leaf_cell``). The 61 leaves that
  clock a register of the ``atom_in``, ``force_out``, ``load`` or
  ``unload`` ports (675 endpoints, 667 of them flops) stay in SLVT.
* The global route stage depends on the new settings file.

The flow took the first two changes and the dependency. The leaf swap was
left out: it saved only 0.24 mW net at this activity, cost 20 ps of setup
at SS, and moved the mean arrival by up to 4.5 ps, close to the 5 ps that
the chip allows.

4 Figures
=========

4.1 Repair at the global route
------------------------------

Each run is ``groute.tcl`` on the base tree stage (``cts.odb``), with the
change named in the table on top of the committed script. Buffers are those
of ``repair_design``. Setup and hold are the stage's report after its
repair, and overflow is that of the closing incremental route.

=======================================  =======  =========  ========  =======  =======  ========
Run                                      Buffers  load_slew  Own, mW   Setup,   Hold,    Overflow
                                                                       SS, ps   FF, ps   tracks
=======================================  =======  =========  ========  =======  =======  ========
Base                                     12,167   11,990     39.23     35.1     10.0     1,211
BUFx2 barred during the repair           11,734   11,640     39.46     24.6     10.1     1,080
BUFx2 to BUFx5 barred                    11,405   11,363     39.90     31.9     10.6     263
Long nets held to M6 and M7              11,720   11,464     39.18     16.1     11.2     1,172
Long nets held to M4 to M7               11,910   11,936     39.37     24.7     10.0     777
Noise cure off                           18       127        37.99     33.4     10.2     158
Noise cure off, slew margin 50%          349      458        38.03     34.7     10.2     228
=======================================  =======  =========  ========  =======  =======  ========

4.2 Clock tree at the global route
----------------------------------

Each run is ``cts.tcl`` from the base placement with the change named,
followed by the committed ``groute.tcl``. Arrival is
``mean_clock_arrival clk`` for SS, TT and FF. Insertion and skew are the
flow's clock report at SS.

=====================================  =========  =======  =======  =====================  =========  ======
Run                                    Clock      Clock,   Own,     Mean arrival,          Insertion  Skew,
                                       buffers    mW       mW       SS / TT / FF, ps       ps         ps
=====================================  =========  =======  =======  =====================  =========  ======
Base                                   987        13.40    39.23    469.9 / 363.1 / 304.2  545.5      80.1
Slew aim 75 ps                         802        12.82    38.71    466.5 / 365.1 / 313.1  548.2      69.5
Buffer list in LVT                     792        12.55    38.69    493.4 / 380.9 / 315.6  558.8      56.9
Buffer list in LVT, trunk in SLVT      862        12.92    39.03    469.5 / 366.2 / 309.1  561.1      89.6
Buffer list BUFx3 to BUFx8 in SLVT     989        13.91    39.63    470.6 / 361.1 / 300.1  536.4      83.4
Cluster buffer BUFx12f in LVT          792        12.60    38.43    458.8 / 355.9 / 299.9  531.5      59.5
Cluster buffer BUFx6f in SLVT          939        14.13    40.01    462.7 / 364.2 / 310.0  528.6      67.7
Every BUFx12f swapped to LVT           987        12.24    38.30    480.2 / 368.8 / 307.1  549.0      85.1
The same, trunk in SLVT                938        12.25    38.38    472.0 / 369.2 / 313.0  533.2      94.3
All 545 leaves swapped to LVT          987        12.67    38.57    474.1 / 365.4 / 305.3  539.7      74.7
=====================================  =========  =======  =======  =====================  =========  ======

The slew aim of 75 ps left an ICG clock pin at 80 ps at TT, over the limit
of 60 ps. The run with the trunk in SLVT and every BUFx12f in LVT missed
setup by 0.2 ps.

4.3 Routed top
--------------

The base and the changed top were each taken through ``groute.tcl``,
``route.tcl`` and ``final.tcl``. The run "repair only" has the first two
changes, and "both" has all of them and also reran ``cts.tcl``. Interface
arrival is the mean at the clock pins of the 667 flops that the ``atom_in``,
``force_out``, ``load`` and ``unload`` ports reach, each corner in a session
of its own on extracted wires.

==========================================  =====================  =====================  =====================
Figure                                      Base                   Repair only            Both
==========================================  =====================  =====================  =====================
``load_slew`` cells                         11,998                 458                    507
``rebuffer`` cells                          6,557                  6,642                  7,886
Hold cells                                  2,157                  1,707                  1,666
Own power at TT                             38.53 mW               37.40 mW (-2.9%)       37.16 mW (-3.6%)
Clock buffers                               12.95 mW               12.98 mW               12.38 mW
``load_slew`` cells                         3.98 mW                0.21 mW                0.24 mW
``rebuffer`` cells                          2.17 mW                4.02 mW                4.58 mW
Flops                                       16.23 mW               16.54 mW               16.46 mW
Setup at SS                                 7.2 ps                 36.4 ps                16.0 ps
Hold at FF                                  8.9 ps                 9.6 ps                 10.0 ps
Interface arrival, SS / TT / FF             484.7 / 381.8 / 324.5  484.5 / 381.3 / 323.9  485.8 / 382.4 / 324.9
``mean_clock_arrival``, SS / TT / FF        456.6 / 356.8 / 300.8  456.7 / 356.5 / 300.3  461.1 / 359.5 / 302.4
Insertion to any flop at SS                 530.4 ps               531.4 ps               530.8 ps
Skew over both levels at SS                 60.3 ps                61.3 ps                60.4 ps
Tile pins at SS                             281.9 to 297.8 ps      281.9 to 298.7 ps      282.3 to 298.2 ps
Worst clock pin slew at TT                  45.1 ps                44.6 ps                45.1 ps
Overflow after global-route repair          1,211 tracks           228 tracks             161 tracks
Overflow at the route stage's global route  341 tracks             212 tracks             236 tracks
Router violations, wiring faults            0, 0                   0, 0                   0, 0
==========================================  =====================  =====================  =====================

The base run reproduces the committed top's figures (insertion 530.4 ps,
skew 60.3 ps, no router violation). The leaf swap saves 0.6 mW in the clock
buffers. The repair behind the tree then added 1,244 ``rebuffer`` cells for
0.56 mW, which leaves 0.24 mW net. That is within the spread of the tree
runs in 4.2, and the swap can be dropped alone if its setup cost (36.4 to
16.0 ps) matters more.

5 What was not checked
======================

* The 10% cut is not reached: 3.6% at this activity. The workload's
  activity was not run, and release 1.1's shares (``load_slew`` 21% of the
  own power against 10% here) do not carry over to this measure.
* Sign-off was not run. It has no crosstalk or noise check, so what the
  cure guarded is no longer covered by anything. The long spine nets now
  have edges up to 160 ps at SS in place of about 71 ps.
* The interface arrival of 515, 401 and 337 ps given for release 1.1 was
  not reproduced by either measure here. The limit of 5 ps was applied to
  the change against the base run, measured the same way. The largest
  change was 4.5 ps (``mean_clock_arrival`` at SS), and 1.1 ps on the
  interface flops.
* The clock variants of 4.2 were taken to the global route only, with the
  base repair. The kept interface leaves were measured only in the
  combined run.
* The placement stage's repair still runs with the cure (113 buffers), and
  the cure was not turned off there.
* GDS, IR drop, antennas and the flow checks were not run on the changed
  top. All runs used 3 threads, and the flow uses 6.

.. ============================================================================
.. tile_recovery.rst : tile power recovery after route
.. ============================================================================

===============================
Tile Power Recovery after Route
===============================

1. Design
=========

The tile ``pie_tile`` is timed at SS for setup and at FF for hold, at a
909 ps clock. Release 1.1's tile drew 10.71 mW at TT over the workload, of
which the flops took 3.9 mW. Repair left 1,082 scan flops and about 9,000
logic cells in SLVT and upsized 263 flops to SDFHx4. Release 1.1's workload
run gave 0.60 uW for an SDFHx1_SL and 0.16 uW for an SDFHx1_L, so the SLVT
flops and logic cells with setup slack are the cheapest power to take back.

2. Change
=========

The new stage ``flow/pie_tile/eco.tcl`` reads the routed tile
with the SS, FF and TT views and its own extraction at each corner. It works as follows:

1. Every SLVT cell outside the clock tree (1,800 buffers and gates, found
   from the clock port), outside the spare groups and free of dont_touch is
   offered its LVT twin. The cells are taken in batches by falling setup
   slack (150 ps down to 10 ps).
2. After each batch, changed cells go back to SLVT until setup at SS is at
   least 6 ps and hold is at least the flow's 6 ps margin again. A swap that
   raises the TT power of its cell, drivers and loads also goes back.
3. Hold repair (``repair_timing -hold``) runs only if hold still reads under
   the margin. Its cells are legalized with every other cell locked, the nets
   on their pins lose their wires, and they are routed again incrementally.
   LVT cells that the new wires push under 6 ps then go back to SLVT.
4. In these runs fill was placed again, so that it followed the new
   threshold of its neighbours (in the flow, section 6, the final stage
   fills instead). The stage writes ``eco.odb``, ``eco.def``, ``eco.spef``
   (from the flow's own extraction), the timing and clock reports,
   ``eco.rpt`` and ``eco.cells.txt`` (each changed cell with its old and
   new master).

The stage stops with an error if the final setup at SS falls under +5 ps or
hold under 6 ps.

TT power is estimated with ``report_power``, using the clock's own activity
and the default data activity of 0.1 at the inputs. ``scan_en`` and
``test_mode`` are held at 0, as in the functional mode. The estimate
overstates data switching (21.0 mW against 10.71 mW over the workload), so
it serves to rank swaps and to compare runs, and does not predict the
stream's figure.

3. Results
==========

The stage was run in the recovery build folder, on a copy of the new base's
``final.odb`` and ``final.spef``, with ``taskset -c 3-6`` and 4 threads.
The following table gives the figures of run 3, which is the stage as
delivered.

.. table:: Run 3, figures before and after the stage

   =========================  ==========  ==========
   Figure                     Before      After
   =========================  ==========  ==========
   Setup, SS                  +9.337 ps   +6.008 ps
   Hold, FF                   +7.644 ps   +9.347 ps
   Hold, worst of SS, FF, TT  +7.644 ps   +9.347 ps
   TT power, total            20.975 mW   20.548 mW
   TT power, sequential       6.116 mW    5.923 mW
   TT power, combinational    11.970 mW   11.739 mW
   TT power, clock            2.889 mW    2.887 mW
   =========================  ==========  ==========

The changes of run 3 are listed in the next table.

.. table:: Run 3, cells changed

   ===========================================  ===============
   Item                                         Count
   ===========================================  ===============
   SLVT cells offered LVT                       10,250
   Cells moved to LVT                           7,639
   Flops among them (SDFHx1, SDFHx2, SDFHx4)    606, 148, 203
   Cells resized or added                       0
   Hold repair, nets routed again               not needed, 0
   Router markers (check only, whole tile)      0
   Run time, wall                               1 min 40 s
   ===========================================  ===============

The first batch lines of the log show where slack ran out::

   eco: lvt at 100 ps slack:  1991 tried  1982 kept    8 undone for timing    1 for power  setup ss 9.1
   eco: lvt at  60 ps slack:  4423 tried  3643 kept  780 undone for timing    0 for power  setup ss 6.1
   eco: lvt at  10 ps slack:   233 tried    20 kept  213 undone for timing    0 for power  setup ss 6.0

The NETS, SPECIALNETS and PINS sections of ``eco.def`` are identical to
those of ``final.def``, so wiring, scan order and pins are unchanged. None
of the 1,800 drivers of the 1,801 clock nets and none of the spare cells
changed. Fill moved from 38,520 SLVT and 227,938 LVT cells to 13,025 and
253,433.

Under the default activity the stage saves 0.427 mW (2.0%). With release
1.1's workload figures per flop, the 606 SDFHx1 flops alone would save about
0.27 mW of the 10.71 mW. No such figure is given for SDFHx2 and SDFHx4.

4. Runs that were not kept
==========================

Two earlier runs also stepped non-clock buffers down one size in their own
threshold voltage and routed their nets again. They were dropped for the
reasons that follow.

.. table:: Trial runs with buffer downsizing

   =====  ===============================  ==============  ===========  ==========  ============
   Run    Change                           Nets rerouted   Setup, SS    Hold, FF    TT power
   =====  ===============================  ==============  ===========  ==========  ============
   1      Vt swap, 288 buffers down        501             +4.970 ps    +9.348 ps   20.5 mW
   2      Vt swap, 1,502 buffers down      2,381           +6.055 ps    +3.109 ps   20.515 mW
   =====  ===============================  ==============  ===========  ==========  ============

In run 1, setup at SS fell from 6.0 to 4.97 ps once the router had moved
the wires around the 501 nets, under the +5 ps that the tile must keep.
Run 2 added the return of LVT cells after routing, which held setup, but
the new wires took FF hold to 3.1 ps. The buffers saved 0.021 mW of the TT
estimate (from 20.548 mW after the Vt swap), so the stage keeps every
footprint. Flops were not resized in any run, because a new flop footprint
moves its clock pin and the tree's leaf nets would be routed again.

The hold repair and rerouting steps are not reached in run 3. They were run
once with a copy of the stage whose hold margin was raised to 9.5 ps. That
run placed 837 hold buffers, resized 130 cells (all BUFx2_L to BUFx4_L, none
of them a clock driver), routed 1,853 nets again with no router markers,
returned 2 LVT cells to SLVT, and ended at +6.000 ps at SS and +11.601 ps at
FF in 3 min 19 s.

5. Not checked
==============

The following were not run:

* Sign-off of the new tile, so its flat timing, electrical checks and the
  11 ps that sign-off reads above flat timing were not seen on ``eco.def``.
* The workload's power on the new netlist, which only the stream gives.
* Equivalence of the new netlist. Only masters changed between threshold
  twins, and no net changed in the DEF.
* The GDS stream, the abstract and the timing views of the new tile, and the
  top with those views.
* IR drop with the new cells.
* A make target for the stage. The stage was run by hand.

6. In the Flow
==============

The stage now runs between route and final on ``route.odb``, extracts the
routed tile itself and leaves fill to the final stage, so the final
database, its views and the sign-off read the recovered tile. On the new
base with spare cells and the smaller clock tree it moved SLVT cells to LVT
for a setup at SS of +11.9 to +6.0 ps and hold at FF of +8.1 to +9.1 ps, and
its TT estimate fell from 20.44 to 20.06 mW (``build/pie_tile/eco.log``).

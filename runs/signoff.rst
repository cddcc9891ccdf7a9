.. ============================================================================
.. signoff.rst : whole sign-off runs of both levels
.. ============================================================================

===================
Sign-off Runs
===================

1 Runs
======

Each whole run below is ``signoff run signoff/NAME.toml -j 4``, one at a
time under the sign-off lock. None has given SIGNOFF PASS, so the design is
not signed off. The failing items of the latest run of each level stand in
``signoff/pending``.

==========  ============================  ===============  ==========  ===========
Run         Layout                        Verdict          Minutes     Record
==========  ============================  ===============  ==========  ===========
top-1       top route on placed-tile      FAIL             about 60    this file
            views (commit fca4299)
tile-1      tile-route-1 (deeb508)        FAIL             59          tile-route-1
==========  ============================  ===============  ==========  ===========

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

4 Not Run
=========

No run has used ``--record`` to completion, so ``runs/signoff.csv`` does
not exist and the record check fails at both levels. The tile's static IR
has not been judged.

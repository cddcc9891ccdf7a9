.. ============================================================================
.. top_signoff.rst : sign-off runs of oolong_pie
.. ============================================================================

===================
Top Sign-off Runs
===================

Runs
====

Each run is ``flock /var/cache/oolong-pie/signoff.lock signoff run
signoff/oolong_pie.toml -j 4``; the first two take the placed tile's views
with ``-D tile_views=build/oolong_pie/views``.

=====  ==============================  ===========  ==========================
Run    Layout                          Time         Result
=====  ==============================  ===========  ==========================
1      placed tile views, SS repair    47 min       FAIL, whole
2      restitched chains, two corners  stopped      equiv and rtl fail
3      routed tile views               stopped      lvs fails, 24 checks pass
=====  ==============================  ===========  ==========================

Run 1 failed design, crossings, slack, lvs, drc, power, ir, mutants, levels
and record. The tile's placed views had no GDS, which stopped drc, lvs,
power and ir; design.json did not list the tile among its macros; no
crossing was listed; hold at FF missed by 24.8 ps on 267 ends
(``top_hold.rst``); the placed tile's view asks a 3.6 ns pulse at its clock
pin, which it has no tree to give.

Run 2 found three tile inputs, ``u_tile_3/broadcast_data[61]``,
``u_tile_7/broadcast_data[61]`` and ``u_tile_5/partial_credit``, driven by
other flops than in synthesis, and the workload failed on the final
netlist. The first restitch of the chains had taken a buffer that fed both
a chain's port and the last flop's function as the chain's end, and moved
it to the new last flop. The chain's end is now the last pin whose net
feeds nothing else, and the restitch stops with an error if any input but
a shift path or a chain's way to its port comes from another source. That
check caught the old end search when it was planted again.

Run 3, on the routed tile, passed lock, size, structure, placement, design,
grid, equiv, rtl, crossings, macros, bench, power, electrical, parasitics,
slack (39 of 39, every mode and corner), corners, coverage, ir, routing,
gatesim, exceptions, constrained, clocks and sdc. lvs found the four south
tiles away from their places in the GDS: the stream took the tile's LEF by
a relative path, which KLayout reads from the DEF's folder, and mirrored
the tiles about their origin without it. The stream now names every LEF by
its full path. The run was stopped in drc, which reads a fifth of the die
in 10 um windows and had covered 100 of them in an hour, on that faulty
GDS.

=====================  ====================================================
Figure (run 3)         Value
=====================  ====================================================
IR drop                VDD 1.66%, VSS 1.94% at the bump feed points
=====================  ====================================================

What was not checked
====================

* The top's flat timing through the tile; the top is timed by the tile's
  views.

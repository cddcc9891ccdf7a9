.. ============================================================================
.. top_hold.rst : fast-corner hold of oolong_pie
.. ============================================================================

==============================
Top Hold at the Fast Corner
==============================

Cause
=====

The first top flow repaired hold at SS alone, the corner it loaded. The
sign-off run on that layout (``signoff run signoff/oolong_pie.toml -D
tile_views=build/oolong_pie/views``, whole) failed hold at FF in both modes:
267 ends missed, the worst -24.8 ps from ``load_data[80]`` to
``u_load_unit.u_record.data_out[80]``, and at TT 8 ends by 2.2 ps. A session
of the flow with the FF libraries counted 1,422 misses on that layout, down
to -16 ps. Most were shift paths between neighbours in a chain on different
leaves of the tree, and direct register paths across gated branches, whose
clocks part more at FF than at SS.

Fix
===

* The stages behind the tree load a slow and a fast corner, SS and FF with
  the tile's and the SRAM's views of each, so that hold is repaired at both.
* Once the tree stands, the top's chains are stitched again leaf by leaf,
  in the same bands and on the same ports, and never end on a
  synchronizer's first stage. 650 links of the seven clk chains now join
  two leaves.
* Hold repair may take the HB delay cells, which stay banned elsewhere.
* After the detailed route, the routed repair mends setup and hold on the
  extracted wires, with 5 ps and 3 ps in hand, before the rows are filled.

Figures
=======

Before is the single-corner flow's final stage on the placed tile's views.
After is the final stage of ``make cts-top groute-top route-top final-top``,
first on the same views, then on the routed tile's.

==============================  ==============  ==============  ==============
Figure                          Before          After, placed   After, routed
                                                tile views      tile views
==============================  ==============  ==============  ==============
FF hold, flow session           -16 ps, 1,422   +10.6 ps        +9.9 ps
SS hold, flow session           +15.6 ps        +26.7 ps        +24.1 ps
SS setup, flow session          +41.0 ps        +14.5 ps        +6.0 ps
Hold cells, all stages          3,161           2,988           3,960
==============================  ==============  ==============  ==============

The same stages without the restitch and the HB cells put in 12,817 hold
buffers on the placed tile's views.

What was not checked
====================

* The TT corner is not loaded by the flow; sign-off times it.
* Hold inside the tile is the tile's own; the top is timed by its views.

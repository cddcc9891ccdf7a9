.. ============================================================================
.. top_route.rst : global and detailed route of oolong_pie
.. ============================================================================

============================
Top Global and Detailed Route
============================

Design
======

Signals route on M2 to M7 and the tree's inner nets on M4 to M7, with a
quarter of each layer's tracks held back in the global route. The tiles
block M1 to M5 but for their pin strip, and the SRAMs block M1 to M4, so a
horizontal wire over an SRAM group has M6 alone. The global route's report
is read by region before any repair moves a cell.

Reading
=======

Run: ``make groute-top`` on the routed tile's views. Edges are gcell edges
whose use passes the adjusted capacity, tracks the sum of the excess, worst
the largest excess on one edge.

==================================  ========  ========  ======
Region                              Edges     Tracks    Worst
==================================  ========  ========  ======
Atom SRAMs, horizontal              13        13        1
Sum SRAMs, horizontal               1,079     1,080     2
Sum band above, horizontal          24        28        2
Sum band below, horizontal          65        91        4
Middle of spine, horizontal         269       392       4
Middle of spine, vertical           20        20        1
Tiles, channels and edges           5         5         1
==================================  ========  ========  ======

Every such edge still had free tracks of the full capacity (GRT-9010), so
the route has no overflow. The sum group is the crowded place: the 116
wires of the east port cross it on M6 to the reduction, beside the four
SRAMs' own buses. The middle of the spine, where the 16 legs and the eight
partial buses meet, passes the reserve by at most 4 tracks on an edge.

Fix
===

None was needed. Detailed route, on six threads, closed with no violation
in 38 s, and the routed repair's three reroutes left none either; the
wiring check found no open or dead end.

What was not checked
====================

* The reading was not repeated with a smaller reserve, so how much room the
  sum group has left is not known beyond the absence of overflow.
* Spacing between supply wires is left to the decks' check.

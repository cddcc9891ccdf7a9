.. ============================================================================
.. top_clock.rst : clock trunk and tree of oolong_pie
.. ============================================================================

==========================
Top Clock Trunk and Tree
==========================

Design
======

``clk`` enters at the southwest corner pin. Four BUFx16f buffers carry it
east along the south margin and north up the channel between ``u_tile_5``
and ``u_tile_6`` to the centre of the spine, about 490 um, with their wires
held to M6 and M7 and kept from every repair. From the last trunk buffer one
tree reaches the eight tile pins, the 161 clock gates, the flops and the
eight SRAMs. The trees behind the clock gates are built first, so that the
main tree balances each gate with the tree behind it. The tile pins count
with the insertion delay of the tile's timing view, which the tree builder
reads from its clock tree paths. ``cfg_clk`` has a tree of its own over the
37 flops of the register port's front end.

Cause
=====

The specification's budget from the corner pin to any flop is 595 ps and the
skew over the flops of both levels 100 ps (Oolong-PIE Block Specification,
section 8). A single tree from the port, as the first trial built it, left
the gated registers 230 ps after the gates, because each gated net was a
tree of its own, padded to the longest; its flops lay 432 ps apart.

Fix
===

* Gated trees first, each on its own, then the main tree over them.
* The clock gates take ICGx2 in SLVT in place of the wrapper's ICGx1 in
  RVT, whose 80 ps at a slow edge the enable paths from the ports lost.
* The SRAMs stay on the clock net: the tree builder gives each a leaf
  buffer on a branch of the register tree, within 25 ps of the flops at
  the tree stage. Hung by hand on the nearest leaf after the tree, as a
  trial, they came 60 to 150 ps late, since the leaves near their pins
  are small.
* The views of the placed tile carry the tile's 250 ps budget as ideal
  latency, and a root buffer gives its clock pin the load of a tree's
  first cell in place of 650 fF.

Figures
=======

Run: ``make views-top synth-top place-top cts-top groute-top route-top
final-top`` on the routed tile's views, at SS on the late edge. Each tile
pin counts with the tile's own spread from its view, 203.7 ps to its first
flop and 269.6 ps to its last.

==============================  ===========  ============  ===========
Figure                          Tree stage   Global route  Extracted
==============================  ===========  ============  ===========
Insertion, corner pin to flop   631.6 ps     632.4 ps      571.0 ps
Skew over both levels           78.9 ps      132.5 ps      72.1 ps
Top flops                       598 to 632   530 to 632    501 to 571
Tile flops                      553 to 623   500 to 569    499 to 568
Tile pins                                                  295 to 298
SRAM clock pins                                            536 to 561
Trunk, pin to spine centre                                 210.2 ps
==============================  ===========  ============  ===========

The tile's own spread takes 66 ps of the 72 ps of skew. The tree and global
route figures are estimates, which the extraction does not bear out. On the
placed tile's views with the 250 ps budget the extracted figures were
542.7 ps and 70.0 ps. The first trial, a single tree with the gated nets
listed beside the main one, had insertion 1,109 ps and flops 432 ps apart
at the tree stage.

A trial ``repair_clock_tree`` on the routed top drew the top flops together
to 540 to 570 ps, but the skew stayed at 70 ps, which the tile's spread
sets, and hold at FF fell to -1.6 ps. It is not in the flow.

What was not checked
====================

* The tile's clock tree paths are read at the smallest input slew of their
  tables. At the top's 33 ps at the tile pins the tables give 1 to 3 ps more.
* The trunk's rule of twice the width and spacing is not in the routed
  wires: the router wrote every trunk segment at the default width, also
  with the rule narrowed to M6 and M7 and given their vias. The trunk takes
  210 ps, not the specification's 150.
* Insertion and skew are read at SS alone; the specification's limits are
  not stated for a corner.

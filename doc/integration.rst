.. ============================================================================
.. integration.rst : notes for chip integration of Oolong-PIE
.. ============================================================================

=================================
Oolong-PIE Integration Notes
=================================

1 Deliverables
==============

The block is delivered as the top macro ``oolong_pie`` with the hardened
tile ``pie_tile`` inside it. The views are built from the repository by
make and are listed below. None of them is committed, because each is a
product of the flow.

=======================  =======================================  ======================
View                     File                                     Target
=======================  =======================================  ======================
Top layout               ``build/oolong_pie/oolong_pie.gds``      ``make gds-top``
Tile layout              ``build/pie_tile/views/pie_tile.gds``    ``make views-tile``
Tile abstract            ``build/pie_tile/views/pie_tile.lef``    ``make views-tile``
Tile timing, SS, TT, FF  ``build/pie_tile/views/pie_tile_*.lib``  ``make views-tile``
Netlists                 ``build/<level>/final.v``                ``make route-<level>``
Parasitics               ``build/<level>/final.spef``             ``make route-<level>``
Constraints              ``constraints/<level>.<mode>.sdc``       committed
Tile pin order           ``flow/pie_tile/floorplan.tcl``          committed
=======================  =======================================  ======================

The tile pin order is the list ``pin_groups`` in the tile floorplan script.

2 Clocks and Port Timing
========================

``clk`` enters at the southwest corner pin and ``cfg_clk`` on the south
edge. The two are asynchronous. Every external delay of the interface
specification counts from the mean clock arrival at the block's own port
registers, not from the clock pin. The registers of the neighbouring
blocks that talk to these ports must therefore be clocked at the same
latency, within the port skew below. The latencies below were measured by
the sign-off command on the top rebuilt at commit cd2e4f5 (top sign-off,
slack only, runs/README.rst).

========  ==========================  ==========================
Corner    Mean ``clk`` arrival (ps)   Mean ``cfg_clk`` arrival (ps)
========  ==========================  ==========================
SS        515                         100
TT        401                         78
FF        337                         66
========  ==========================  ==========================

The port registers lie within 34 ps of the mean arrival at SS. A chip that
clocks the neighbour at the pin's time instead loses the whole latency from
its budget, and the east outputs then fail.

3 Resets
========

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously. Each is
released inside the block through a two-flop synchronizer, so the first
access after a release can be made in the next cycle and waits inside the
block until the release has passed. ``test_mode`` bypasses both
synchronizers to the raw pins.

4 Power
=======

The supplies are ``VDD`` and ``VSS``. The top grid ends in M9 straps, and
the drop analysis takes each rail's bumps 50 um apart, each as points along
its strap under a 16 um pad. The static drop limit of 3% per rail is shared
as 2.5% for the top and 0.5% for the tile, with each SRAM taken at 8 mW. A
chip grid with another bump pattern must repeat the drop analysis.

5 Scan
======

The block has 72 scan chains. Ports ``scan_in[8t+c]`` and ``scan_out[8t+c]``
serve chain c of tile t. Ports 64 to 70 serve the top's ``clk`` chains and
port 71 its ``cfg_clk`` chain. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The chain lengths are those of the last layout and are
printed by ``make check-floorplan``.

.. ============================================================================
.. integration.rst : notes for chip integration of Oolong-PIE
.. ============================================================================

=================================
Oolong-PIE Integration Notes
=================================

1 Views
=======

The block is delivered as the top macro ``oolong_pie`` with eight copies of
the hardened tile ``pie_tile`` inside it. ``make handoff`` writes every view
of both levels from the final databases into one folder a level, and
``make check-handoff`` reads them back as an integrator would (Checks,
section 9). No view is committed, because each is a product of the
flow. ``make signoff`` builds them before it runs the checks. The views of
release 1.1 are those of the 1.0 tile and of the ECO'd top; release 1.0's
are built at its own commit.

=========================  =====================================================  =================
View                       Files in ``build/handoff/LEVEL/``                      Written by
=========================  =====================================================  =================
Layout                     ``LEVEL.gds``; the top's holds the tile's layout       tile and top flow
Abstract                   ``LEVEL.lef``                                          tile flow, hand-off
Timing model               ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``   tile flow, hand-off
Netlist                    ``LEVEL.v``; the top's holds eight ``pie_tile``         hand-off
Parasitics                 ``LEVEL_ss.spef``, ``LEVEL_tt.spef``,                  hand-off
                           ``LEVEL_ff.spef``
Constraints                ``LEVEL_MODE_CORNER.sdc``, modes ``func`` and           hand-off
                           ``shift``, corners ``ss``, ``tt`` and ``ff``
Tile pin order             ``pie_tile_pins.csv``: pin, edge, layer, offset (um)    hand-off
=========================  =====================================================  =================

Each timing model was written in a session of the layout tool that had
only its own corner loaded, from constraints without ``set_driving_cell``,
so that the fast model keeps its own clock-to-output. The tile's models are
those that its flow publishes for the top. The top's abstract shows every
signal port on its edge and layer, the ``VDD`` and ``VSS`` pins, and
obstructions on M1 to M7. The kit has one set of extraction rules, so the
three parasitics files of a level hold the same extraction under each
corner's name.

The stand-alone constraints source no other file. The mode constraints of
the repository count each port budget from the clock arrival at a
reference register of the routed tree; the hand-off files hold that
arrival as a number of each corner. In the layout tool each gives the same
worst slack as the mode's own constraints within 1 ps at every corner
(Checks, section 9).

OpenSTA reads the hand-off files as the layout tool does, within 0.4 ps on
every tile port but ``scan_out[7]``, whose output buffer the two delay
calculators time 1.3 ps apart. It reads the mode constraints otherwise.
For an output delay it takes the reference register's clock arrival on the
data path's own side, late for setup and early for hold, and credits no
reconvergence pessimism, so the tile's output ports read 13 to 27 ps more
optimistic at SS. The layout tool times the reference as the capturing
clock that it stands for, as OpenSTA itself does for a register path into
the same register, and that reading is the right one. The hand-off files
are therefore the constraints to give OpenSTA. These figures come from the
release 1.0 databases (release run at commit 12d921e), timed in OpenSTA
3.1.0 and in the layout tool with the check's own script, on
``xbar_out_data[67]`` and the other tile outputs at SS, TT and FF.

In shift mode OpenSTA disables the clock gates' rising arc once
``scan_en`` is held at 1, so every register behind a gate is unclocked and
the tile's broadcast, partial, crossbar and scan ports have no timed path
there, under either set of constraints. The layout tool times them. This
was seen at SS on one gate of the tile.

The top's timing model keeps the register
port's inputs as setup and hold arcs against ``clk``, since the model
writer drops the max-delay bounds of the crossing.

2 Clocks and Port Timing
========================

``clk`` enters on the south edge 2.2 um from the southwest corner and
``cfg_clk`` on the south edge. The two are asynchronous. Every external
delay of the interface specification counts from the mean clock arrival at
the block's own port registers, not from the clock pin (Oolong-PIE
Interface, section 2). The registers of the neighbouring blocks that talk
to these ports must therefore be clocked at the same latency, within the
port skew. The mean arrivals below are the sign-off command's figures
from the release run of release 1.0 (Sign-off Runs, section 8), which
equal those of the closing run and of run top-5, and from the recording
run of the ECO'd top of release 1.1 (Release 1.1 ECO Runs, section 5).

========  ============  ============  ============  ============  ============  ============
Corner    ``clk``, 1.0  ``clk``, 1.1  ``clk``, 1.2  ``cfg_clk``,  ``cfg_clk``,  ``cfg_clk``,
          (ps)          (ps)          (ps)          1.0           1.1           1.2
========  ============  ============  ============  ============  ============  ============
SS        515           515           513.1         100           101           102.7
TT        401           401           402.9         78            78            77.6
FF        337           337           341.4         66            66            63.3
========  ============  ============  ============  ============  ============  ============

The 1.2 columns are the release run of release 1.2 at commit 4db42a4
(Sign-off Runs, section 13), whose figures equal those of its second
recording run (section 12). Its ``clk`` mean lies within the 5 ps that the
chip allows about 1.1's at every corner, at FF 0.6 ps inside; the first
recording run (section 11) read 505.5, 392.5 and 328.1 ps. Its
``cfg_clk`` mean lies within 3 ps of 1.1's (+1.7, -0.4 and -2.7 ps); the
register port's 2.0 ns budget counts from it.

The mainline after release 1.2 (Sign-off Runs, section 15) reads the
``clk`` mean at 513.4, 400.6 and 336.7 ps, within the 5 ps of 1.1's. Its
``cfg_clk`` mean is 159.0, 122.0 and 101.2 ps at SS, TT and FF, 58 ps
after 1.1's at SS, because the ``cfg_clk`` tree now also reaches the
reset crossing's synchronizer in the spine and is two levels deeper. A chip balanced to 1.1's ``cfg_clk`` arrival gains that much on
the register port's inputs and loses it on ``reg_ack`` and ``reg_rdata``,
out of their 2.0 ns budgets. No goal holds the ``cfg_clk`` arrival.

The port registers lie within 34 ps of the mean arrival in both releases
(the sign-off command's port skew). A chip that clocks the neighbour at the pin's time
instead loses the whole latency from its budget, and the east outputs then
fail.

The budgets outside the block are those of the interface: 410 ps on the
west atom stream, 450 ps on the east force stream, 360 ps on the north
load and unload ports, 2.0 ns on the register port, and 30% of the period
on the scan ports, each against the mean arrival of its clock. Input ports
see a ``BUFx2`` driver and outputs a 4 fF load.

3 Resets and Test Mode
======================

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously. Each is
released inside the block through a two-flop synchronizer, and the ports
show the reset from the first rising edge of their clock after the pin
falls (Oolong-PIE Interface, section 5). ``load_ready`` and
``atom_in_ready`` fall with ``rst_n``. A register access in progress over
a reset of ``clk`` is either acknowledged before it or performed exactly
once after the release, and ``reg_ack`` tells which (Oolong-PIE Interface,
section 5.1).

With ``test_mode`` at 1 both synchronizers are bypassed and ``rst_n`` acts
straight from the pin: one rising edge of ``clk`` with ``rst_n`` at 0 resets
the ``clk`` domain, as a tester applies it before capture. ``test_mode``
may return to 0 from the second rising edge after ``rst_n`` rises
(Oolong-PIE Interface, section 5.3). In functional use ``test_mode`` and
``scan_en`` stay at 0.

4 Scan
======

The block has 72 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Ports ``scan_in[8t+c]`` and ``scan_out[8t+c]`` serve
chain c of tile t; ports 64 to 70 serve the top's ``clk`` chains and port 71
its ``cfg_clk`` chain. ASAP7's scan flop has only an inverted output, so a
chain inverts where its flop count is odd. The lengths below are those of
the closing run's layouts, printed by ``make check-floorplan``.

====================  =======  =========================================
Chains                Count    Flops in each
====================  =======  =========================================
Tile, per tile        8        2,314 (chains 0 to 3), 2,313 (4 to 7)
Top, ``clk``          7        1,503 (three), 1,502 (four)
Top, ``cfg_clk``      1        35
====================  =======  =========================================

``make check-scan-shift`` shifts every chain of both levels through the
routed netlists, without delays.

5 Power
=======

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS). The top grid ends in M9
straps, and both drop analyses take each rail's bumps 50 um apart, each as
points along its strap under a 16 um pad: 880 points on ``VDD`` and 720 on
``VSS``. The static drop limit of 3% per rail is split as 2.5% for the top
and 0.5% for the tile. A chip grid with another bump pattern must repeat
the drop analysis.

In the release run of release 1.0, at commit 12d921e (Sign-off Runs,
section 8), the sign-off command read 1.96% on the top's worst rail and
gave the power of the bench's workload at TT as 189.5 mW. The table below
splits it, from the top's sign-off report and its power per instance.

===========================  ========  ===============================================
Part                         mW        Source
===========================  ========  ===============================================
Eight SRAMs                  88.8      24.8 from their Liberty, plus 8 each as the
                                       Block Specification takes them (section 9)
Eight tiles                  85.7      10.71 each, from the tile's own sign-off in
                                       the same run
Top's own cells              15.0      the workload's activity, of which 3.3 is clock
Total                        189.5
===========================  ========  ===============================================

Release 1.2 judges power over the stream of the workload run, from the
``clk`` edge that takes the first atom to the one that takes the last,
2,087 cycles. On that window the release run of release 1.2 at commit
4db42a4 (Sign-off Runs, section 13) gave the block 297.4 mW at TT, split
below. No SRAM clock is gated, so no figure rests on an SRAM estimate
beyond the 8 mW each that the SRAMs carry as in release 1.0, and no SRAM
clock saving is claimed.

===========================  ========  ===============================================
Part                         mW        Source
===========================  ========  ===============================================
Eight SRAMs                  88.7      24.7 from their Liberty, plus 8 each
Eight tiles                  178.6     22.33 each, from the tile's own sign-off in
                                       the same run
Top's own cells              30.1      of which 5.2 is clock
Total                        297.4
===========================  ========  ===============================================

Release 1.1 drew 25.13 mW a tile and 33.78 mW of the top's own cells on
the same window (Release 1.2 Power Baseline). At the window's power the
tile's static drop read 0.340% on VDD and 0.255% on VSS, within its 0.5%
share, with M3 straps that join the tile's M2 rails between its M5 straps
(the first recording run read 0.546% without them), and the top's 2.15%.

6 Estimates and Views of Limited Standing
=========================================

* The SRAM has a typical timing view alone. Every corner times it with that
  view under a 10% derate, and its hold and setup at SS and FF rest on that
  derate.
* The project's own drop check takes each SRAM at 8 mW and spreads the
  flow's power estimates over the instances; the sign-off command takes the
  top's own cells from a simulated workload, each tile at its own run's
  figure and each SRAM at its Liberty figure plus 8 mW (section 5).
* The SRAM has no layout in the kit, so it is a black box in the layout
  checks; its abstract alone is checked against the grid and the routing.
* The tile's clock tree is allowed for in the top's tree through the
  latency of the tile's timing model.

7 Not Checked
=============

* No timing with on-chip variation beyond the flat 5% derates, and none
  with signal integrity or crosstalk.
* The scan shift simulation has no delays.
* The drc checks of the sign-off command read a fifth of each die, in
  windows that it draws.
* In OpenSTA the mode constraints give output ports optimistic slack
  (section 1), so OpenSTA is given the hand-off constraints. In shift mode
  OpenSTA leaves the registers behind clock gates unclocked (section 1).
* Electromigration: the kit gives no current limits.

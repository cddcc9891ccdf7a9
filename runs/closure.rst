.. ============================================================================
.. closure.rst : limiting paths of the closing run and the crossbar bound
.. ============================================================================

==================
Closure Paths
==================

1 Source
========

The paths below are those of the closing run (Sign-off Runs, section 7).
At each level alone they are the five worst setup paths at SS and hold
paths at FF that the sign-off command reported in each mode, timed again by
``make closure-paths`` with the command's own extraction so as to split each
path into cells and wires. Its slack came within 0.3 ps of the command's.
The release run (section 8 of the same record) wrote timing reports of
both levels, both modes and all three corners that are byte for byte
those of the closing run, so the paths below are those of release 1.0 too.
The flat paths cross a tile's edge and come from the flat timing check's
inputs: both routed netlists, the top's extraction and the tile's own for
each of the eight copies.

In the tables, depth counts the cell outputs on the data path, the
launching register included, so that a full adder whose carry feeds its own
sum counts twice. Cells and wires are the data path's delay in ps, and
launch is the clock's arrival at the launching register. Slack is in ps.
``build/closure/*.rpt`` holds every path in full.

2 Tile
======

2.1 Setup at SS, ``func``
-------------------------

=====  =====  =====  =====  ======  ==============================================================
Slack  Depth  Cells  Wires  Launch  Start and end
=====  =====  =====  =====  ======  ==============================================================
27.9   1      31.1   20.1   232.3   ``xbar_in_valid`` to the in-leg clock gate ``u_leg_port.u_gate_in``
28.5   25     807.0  4.6    228.4   ``u_full_pipeline.s8_f[13]`` to ``s9_qf_high[35]``
29.3   24     804.8  3.4    228.4   ``u_full_pipeline.s8_f[13]`` to ``s9_qf_high[34]``
29.5   24     796.0  7.2    226.0   ``u_full_pipeline.s10_g[13]`` to ``s11_force_high[1][22]``
30.2   29     799.7  4.8    229.9   ``u_filter.position_s1[0]`` to ``outside_s2[24]``
=====  =====  =====  =====  ======  ==============================================================

The sign-off command gave +27.6, +28.8, +29.6, +29.6 and +30.3 ps for the
same five. Two kinds of path set the tile's setup. The in-leg enable comes
from the port with 636 ps of the crossbar's budget used outside and reaches
the clock gate after one buffer; its margin grows only with a larger share
of the cycle inside the tile or a gate nearer the pin. The full-precision
pipeline's stages 8 to 11 and the filter's first compare are 24 to 29 cell
outputs deep with almost no wire: the multiplier's adder trees and the
range compare. Margin there comes from the logic, by splitting a stage or a
faster adder mapping, not from placement.

.. code-block:: text

   Startpoint: u_full_pipeline.s8_f[13]$_DFF_P_
   Endpoint: u_full_pipeline.s9_qf_high[35]$_DFF_P_
           228.4  228.4   clock network delay (propagated)
      6     51.7  280.0 ^ u_full_pipeline.s8_f[13]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      1     40.6  518.7 ^ _085000_/CON (FAx1_ASAP7_75t_L)
      3     82.0  754.3 v _093791_/SN (FAx1_ASAP7_75t_L)
      1     12.5 1039.7 ^ _108742_/Y (INVx1_ASAP7_75t_SL)

2.2 Hold at FF, ``func``
------------------------

=====  =====  =====  =====  ======  ==============================================================
Slack  Depth  Cells  Wires  Launch  Start and end
=====  =====  =====  =====  ======  ==============================================================
6.9    2      23.0   15.2   133.9   ``scan_in[1]`` to ``u_input_fifo.capture_word[64]``
7.6    1      23.3   0.1    129.8   ``u_full_pipeline.s7_qs[2]`` to ``s7_qs[4]``
7.9    1      23.9   0.2    126.7   ``g_narrow[0].u_pipeline.s7_g[14]`` to ``s7_g[12]``
8.0    1      24.4   0.2    132.6   ``g_narrow[0].u_pipeline.s5_f[2]`` to ``s5_f[9]``
8.1    1      24.1   0.1    132.5   ``g_narrow[0].u_pipeline.s5_f[11]`` to ``s5_f[12]``
=====  =====  =====  =====  ======  ==============================================================

The command gave +7.0 to +8.1 ps. Hold is set by scan: the first path is
the scan input of chain 1 into its first flop, and the others are flop to
flop through the scan data pin alone, where one chain links neighbours of
the same stage. The flow repairs hold to a margin of its own, and these
ends are where it stopped. More margin needs a larger hold margin in the
tile's repair, at the cost of delay cells on these short links.

2.3 ``shift``
-------------

In ``shift`` the worst setup slack at SS is +2,482.5 ps, again the in-leg
enable from its port, since the scan ports keep 30% of the 100 MHz period
outside and the functional ports their own budgets. The worst hold at FF
is the same five paths as in ``func``, from +6.9 ps: the scan links are
timed alike in both modes.

3 Top
=====

3.1 Setup at SS, ``func``
-------------------------

The command reports five paths of each group. The bounded crossings of
the register port and its read data into ``cfg_clk`` keep +655 ps or more
against their max-delay bounds, and the ``cfg_clk`` paths +1,624 ps. The
``clk`` group is listed below.

=====  =====  =====  =====  ======  ==============================================================
Slack  Depth  Cells  Wires  Launch  Start and end
=====  =====  =====  =====  ======  ==============================================================
31.4   7      162.2  21.4   550.8   ``force_out_ready`` to the east queue's entry 0 clock gate
33.0   7      161.1  21.5   550.8   ``force_out_ready`` to the east queue's entry 2 clock gate
44.2   11     356.5  36.9   550.8   ``unload_ready`` to ``u_sum_unit.unload_pending[2]``
44.3   22     763.6  25.3   552.5   ``u_sum_unit.g_bank[3].u_fetch`` to ``g_bank[3].u_word``
46.1   21     777.1  9.4    550.1   ``u_reduction.g_partial[0].u_fifo.read_pointer[0]`` to ``g_level_1[0].u_sum``
=====  =====  =====  =====  ======  ==============================================================

The command gave +31.2 ps for the first. The top's setup is set by its
ready inputs: ``force_out_ready`` arrives with 450 ps of the period used
outside and enables the east queue's clock gates, whose check comes a
gate's setup before the edge, and ``unload_ready`` with 360 ps used
outside. Margin there comes from the interface (a registered ready, or a
larger share of the period) or from taking the enable to the gates a stage
earlier. The sum unit's read-modify-write and the reduction's first adder
level follow at +44 to +46 ps, 21 and 22 cell outputs deep.

3.2 Hold at FF, ``func``
------------------------

=====  =====  =====  =====  ======  ==============================================================
Slack  Depth  Cells  Wires  Launch  Start and end
=====  =====  =====  =====  ======  ==============================================================
8.1    3      50.1   10.8   313.6   ``atom_in_data[118]`` to the west feeder's entry 0
8.4    4      52.6   8.1    313.6   ``atom_in_data[87]`` to the west feeder's entry 0
8.5    4      52.9   7.3    313.6   ``atom_in_data[102]`` to the west feeder's entry 0
9.1    3      57.8   2.3    313.6   ``atom_in_data[39]`` to the west feeder's entry 1
10.0   1      29.7   0.2    313.2   ``u_reduction.u_index`` entry 5 to entry 4
=====  =====  =====  =====  ======  ==============================================================

The command gave +8.4 ps at the worst of its own report. Hold is set by the
west atom stream: its minimum input delay is 0 against the mean clock
arrival, so the data may change at the edge and reaches the feeder's first
entry through the input buffer and a delay cell or two. The ``cfg_clk``
group, the register port's registers, holds by +15 ps. Margin comes from a
larger hold margin at the west inputs, at the cost of delay cells on 129
ports, or from a minimum input delay that the chip's neighbour guarantees.

3.3 ``shift``
-------------

In ``shift`` the worst setup at SS is +655 ps on the same bounded read-data
crossing; the scan paths into the tiles keep over 6 ns at 100 MHz. Hold at
FF is the same as in ``func``, from +8.1 ps, since the ports and the tree are
timed alike.

4 Flat, Across a Tile's Edge
============================

=====  =====  ======  =====  ======  ======  ==========================================================================================
Mode   Check  Slack   Depth  Cells   Wires   Start and end
=====  =====  ======  =====  ======  ======  ==========================================================================================
func   setup  77.7    9      386.3   49.4    ``scan_in[18]`` to ``u_tile_2/u_input_fifo.g_entry[11].stored[114]``
func   setup  85.6    15     675.8   41.2    ``u_tile_5/u_window.partial_valid`` to ``u_reduction.g_partial[5].u_fifo.count[2]``
func   setup  98.9    14     640.2   66.7    ``u_tile_4/u_window.partial_valid`` to ``u_reduction.g_partial[4].u_fifo.count[2]``
func   hold   30.0    5      91.4    2.1     ``u_feeder.column_kind[3]`` to ``u_tile_7/u_input_fifo.capture_word[116]``
func   hold   33.4    3      47.1    1.2     ``u_tile_6/u_leg_port.xbar_out_data[3]`` to ``u_crossbar.g_center[6].u_center.data_out[3]``
shift  setup  6168.7  9      386.3   49.4    ``scan_in[18]`` to ``u_tile_2/u_input_fifo.g_entry[11].stored[114]``
shift  hold   30.0    5      91.4    2.1     ``u_feeder.column_kind[3]`` to ``u_tile_7/u_input_fifo.capture_word[116]``
=====  =====  ======  =====  ======  ======  ==========================================================================================

Setup at SS, hold at FF. The paths from ``rst_n`` into the tiles'
registers come first in their own group, at +899.9 ps against the 1,818 ps
bound of the reset's release, and are left out above. Across the edge the
worst clk path is a scan input into a tile's first chain flop, which the
report times in ``func`` too, then the partial-sum valid into the
reduction's FIFO count. Both keep 78 ps or more, and the broadcast from the
feeder into a tile's input FIFO holds by 30 ps, so the boundary is not what
limits the design. Inside the tiles the flat check's worst slack is lower
(+16.5 ps setup, +6.2 ps hold); those paths belong to the tile alone and are
those of section 2, timed with the tile's share of the top's clock tree.

5 Crossbar Bound
================

The specification bounds a near pair's trip over the crossbar to exactly
4 cycles forward and 4 back, tile port to tile port, with no timing
exception (Oolong-PIE Specification, section 5.2). The runs show it as
follows.

* Registers. Edge 0 is the tile's out-leg register
  (``u_leg_port.xbar_out_valid`` and ``xbar_out_data``), which drives the
  tile's port directly. Edges 1 to 3 are the crossbar's center in-leg,
  switch and center out-leg registers (``u_crossbar.center_valid`` and
  ``g_center[s].u_center``, ``switch_valid`` and ``g_leg[l].u_switch``,
  ``in_valid`` and ``g_leg[l].u_leg``). Edge 4 is the tile's in-leg register
  (``u_leg_port.in_valid`` and ``in_word``), loaded straight from the tile's
  port. A response takes the same five edges back.
* Assertions. In ``pie_crossbar``, ``leg_delay`` checks on each of the 8 in
  legs that every word leaving edge 3 is a word that was on some tile's out
  port three cycles before, and ``words_conserved`` that as many words leave
  as entered three cycles earlier, so no word is delayed, lost or repeated.
  ``response_route`` checks that a response leaves on the in leg of its
  route, and ``one_response`` that at most one response a cycle is bound
  for each tile. With the tile's port registers on either side, these give
  4 cycles from port to port each way.
* Runs. The assertions are part of the RTL and are active in every one of
  the bench's eleven runs on the RTL, in the sign-off's bench, coverage and
  closing runs; a failed assertion fails the run. They are not in the
  netlists, so the gate-level runs check results alone. The model counts
  4,080 near pairs in the ``workload`` case, each of which crosses forward
  and back; over all cases of the eleven runs the bench printed the model's
  counts in its ``BENCH INFO`` lines.
* No exception. The sign-off constraints of both levels hold no multicycle
  path, and their max-delay and false-path exceptions start only at
  ``rst_n``, ``cfg_rst_n``, ``reg_req`` and the register port's inputs, or
  lie between ``clk`` and ``cfg_clk``. The tile's constraints hold none. The
  legs report of ``make closure-paths`` times each of the four hops on the
  flat design, listed below: the worst path of each is captured by the next
  ``clk`` edge, with no exception in its report.

====  =========  ==========  =====================================================
Hop   Setup SS   Hold FF     Worst setup path
====  =========  ==========  =====================================================
0-1   +374.9     +33.4       ``u_tile_4`` out leg to ``g_center[4]``
1-2   +66.8      +23.7       ``g_center[2]`` to ``g_leg[4].u_switch``
2-3   +630.7     +16.4       ``switch_valid[7]`` to ``in_valid[7]``
3-4   +252.3     +50.9       ``g_leg[7].u_leg`` to ``u_tile_7`` in leg
====  =========  ==========  =====================================================

Slack is in ps. The switch's allocation, between edges 1 and 2, is the
tightest hop, and the outer legs between the tiles and the spine keep over
250 ps at SS.

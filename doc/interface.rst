.. ============================================================================
.. interface.rst : Oolong-PIE ports, registers and handshakes
.. ============================================================================

===========================
Oolong-PIE Interface
===========================

1 Overview
==========

This document gives what is seen at the ports and registers of
``oolong_pie``, fully enough to verify the block from. Records and
arithmetic are those of the Oolong-PIE Block Specification, sections 2 and 3.
Releases 1.0 and 1.1 have the same ports and differ only in the registers
of section 4.2.
Every stream port uses a valid and ready pair. A word is transferred on a
rising edge of ``clk`` where both are 1. Once the block raises a valid, it
holds the valid and the data until the transfer. The block may raise a
ready without a valid, and its ready does not depend on the valid in the
same cycle.

2 Ports
=======

The top ports are grouped by interface in the table below.

==========================  =====  ======  =========  ==========  ================
Port                        Dir    Width   Edge       Clock       External delay
==========================  =====  ======  =========  ==========  ================
``clk``                     in     1       southwest
``cfg_clk``                 in     1       south
``rst_n``                   in     1       south      async
``cfg_rst_n``               in     1       south      async
``atom_in_data``            in     128     west       clk         410 ps
``atom_in_valid``           in     1       west       clk         410 ps
``atom_in_ready``           out    1       west       clk         410 ps
``force_out_data``          out    114     east       clk         450 ps
``force_out_valid``         out    1       east       clk         450 ps
``force_out_ready``         in     1       east       clk         450 ps
``load_data``               in     128     north      clk         360 ps
``load_valid``              in     1       north      clk         360 ps
``load_ready``              out    1       north      clk         360 ps
``unload_data``             out    128     north      clk         360 ps
``unload_valid``            out    1       north      clk         360 ps
``unload_ready``            in     1       north      clk         360 ps
``reg_req``                 in     1       south      cfg_clk     2.0 ns
``reg_write``               in     1       south      cfg_clk     2.0 ns
``reg_addr``                in     12      south      cfg_clk     2.0 ns
``reg_wdata``               in     32      south      cfg_clk     2.0 ns
``reg_ack``                 out    1       south      cfg_clk     2.0 ns
``reg_rdata``               out    32      south      cfg_clk     2.0 ns
``scan_en``                 in     1       south      static
``test_mode``               in     1       south      static
``scan_in``                 in     72      south      shift
``scan_out``                out    72      south      shift
==========================  =====  ======  =========  ==========  ================

External delays count from the mean clock arrival at the block's own port
registers, so the registers of the neighbouring block must be clocked at
that same latency. Chip integration receives the latency at each corner
with the timing views. The minimum external delay is 0 ps on every port.

Scan ports ``scan_in[8t+c]`` and ``scan_out[8t+c]`` serve chain c of tile
t. Ports 64 to 70 serve the top's ``clk`` chains and port 71 its
``cfg_clk`` chain. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz. In ``func`` mode both are 0.

3 Streams
=========

3.1 Atom stream in (west)
-------------------------

``atom_in_ready`` is 1 only during step 2 of a pass of a run (Block
Specification, section 4), while the tiles have room. Each accepted record
is broadcast to every tile. The record flagged last ends the stream of its
pass. The next pass then reads its stored atoms: with nothing holding it,
the first record of the next pass can be taken 35 ``clk`` cycles after the
record flagged last, so ``atom_in_ready`` is 0 at the 34 edges between.
Later in a pass it is 0 only while the block's buffers are full behind the
force port, or while a tile holds the pass's first atom (section 6, two
passes with the same sum bank). After the last pass of a run,
``atom_in_ready`` stays 0 until the next ``START``.

3.2 Force stream out (east)
---------------------------

Each accepted atom record gives one force result, in the order accepted,
with the index of that record. ``force_out_ready`` may stay 0 for any time.
The block then stops accepting atoms once its buffers are full, and loses
nothing.

3.3 Atom memory load (north)
----------------------------

Each record accepted on ``load_data`` is written into the stored-atom memory
as stored atom i, where i is the load pointer, and the pointer then
advances by one, wrapping from 1023 to 0. The pointer is 0 after a reset of
the ``clk`` domain and after a ``LOAD_RESTART`` command. ``load_ready`` is 0
while a run is active, so a load never overwrites a block that the run has
yet to read. ``load_ready`` is 1 while no run is active, from the third
rising edge of ``clk`` after ``rst_n`` rises and from the edge after a run
ends. A record accepted at the edge that performs ``START`` is written
before the run reads the stored-atom memory, and the run sees it.

3.4 Force memory unload (north)
-------------------------------

An ``UNLOAD`` command sends the 1,024 force-sum words on ``unload_data`` in
the order of the atom index, word i holding the sums of stored atom i.
``unload_valid`` is 0 at all other times.

4 Register Port
===============

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` is 1. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request.
``reg_rdata`` is valid for a read while ``reg_ack`` is 1. The request and
acknowledge each cross through two flops. With the block idle and ``clk``
at its rated frequency, ``reg_ack`` rises 3 ``cfg_clk`` cycles after
``reg_req`` rises and falls 3 cycles after ``reg_req`` falls. A write of
a register that the tiles keep (``CUTOFF_SQ``, ``NEAR_SQ``, both shifts,
the box bounds and the kernel tables) is acknowledged only once every
tile holds it, 7 ``clk`` cycles after it is performed, so its ``reg_ack``
rises 2 ``cfg_clk`` cycles later than that of another access. ``cfg_clk``
may stop between accesses. The ``clk`` domain needs it only for register
accesses.

Every write is held, with ``reg_ack`` at 0, until the block is idle: no run
is active, no clear and no unload is in progress. A write during a pass
therefore never changes a pair in flight, and commands are ordered after
the run that precedes them. Reads are never held. A read returns the value
of the register when the access is performed.

4.2 Registers
-------------

Addresses count 32-bit words. Fields not listed read as 0 and are ignored
on a write. Addresses not listed read as 0 and ignore writes. Release 1.1
adds ``NEAR_COUNT`` to the registers of release 1.0 and changes the value
of ``ID``. In release 1.0, address 0x012 is not listed and reads as 0. The
registers of both releases are listed below.

=========  ==================  ======  =========  ===========================================
Address    Name                Access  Reset      Fields
=========  ==================  ======  =========  ===========================================
0x000      ``ID``              RO      constant   31:0 = 0x50494501 in 1.0,
                                                      0x50494502 in 1.1
0x001      ``CONTROL``         WO      \-         0 ``START``, 1 ``CLEAR``, 2 ``UNLOAD``,
                                                      3 ``LOAD_RESTART``, reads as 0
0x002      ``STATUS``          RO      0          0 run active, 1 clear active, 2 unload
                                                      active
0x003      ``RUN``             RW      0          4:0 first block, 15:8 pass count
0x004      ``CUTOFF_SQ``       RW      kept       17:0 coarse squared cutoff
0x005      ``NEAR_SQ``         RW      kept       17:0 coarse squared near radius
0x006      ``NEAR_SHIFT``      RW      kept       4:0 near kernel scale
0x007      ``NARROW_SHIFT``    RW      kept       4:0 narrow kernel scale
0x008      ``BOX_LO_X``        RW      kept       23:0
0x009      ``BOX_LO_Y``        RW      kept       23:0
0x00A      ``BOX_LO_Z``        RW      kept       23:0
0x00C      ``BOX_HI_X``        RW      kept       23:0
0x00D      ``BOX_HI_Y``        RW      kept       23:0
0x00E      ``BOX_HI_Z``        RW      kept       23:0
0x010      ``PASS_DONE``       RO      0          7:0 passes written back in the current
                                                      or last run
0x011      ``LOAD_PTR``        RO      0          9:0 load pointer
0x012      ``NEAR_COUNT``      RO      0          31:0 near pairs taken by the crossbar
                                                      since the ``START`` of the current or
                                                      last run, modulo 2^32 (1.1 only)
0x100+s    ``NARROW_s``        WO      kept       15:0 a, 31:16 b of narrow segment s (0-7),
                                                      reads as 0
0x200+2s   ``NEAR_A_s``        WO      kept       23:0 a of near segment s (0-15), reads
                                                      as 0
0x201+2s   ``NEAR_BC_s``       WO      kept       15:0 b, 31:16 c of near segment s,
                                                      reads as 0
=========  ==================  ======  =========  ===========================================

Registers marked kept are not changed by a reset. Their value after power-up
is unknown until written. A write that sets more than one command bit
performs only the lowest of them. ``START`` with a pass count of 0 does
nothing.

4.3 Near-Pair Count (Release 1.1)
---------------------------------

``NEAR_COUNT`` counts the near pairs of a run as they enter the crossbar.
A pair is counted when its request word is loaded into a center in-leg
register (edge 1 of the Block Specification, section 5.2), that is, in
each cycle in which such a register holds a valid word of the request
kind. Responses are never counted. Up to 8 pairs are counted in one cycle,
and each reaches ``NEAR_COUNT`` two ``clk`` cycles after its center
register.

A ``START`` that begins a run clears the count, and a ``START`` with a pass
count of 0 leaves it unchanged. A reset of the ``clk`` domain clears it
(section 5). ``CLEAR``, ``UNLOAD``, ``LOAD_RESTART`` and every other write
leave it unchanged. A pass ends only at the record flagged last, so a run
has no bound on its pairs, and the count wraps modulo 2^32 as the force
sums do.

A read returns the count when the access is performed. Once ``STATUS``
shows that the run has ended, ``NEAR_COUNT`` equals the near pairs of that
run in the reference model, and it keeps that value until the next run
or reset.

5 Resets
========

5.1 ``rst_n`` alone
-------------------

While the ``clk`` domain is in reset, ``atom_in_ready``, ``load_ready``,
``unload_valid`` and ``force_out_valid`` are 0, and a register access waits
for the release. ``rst_n`` clears its synchronizer asynchronously.
``atom_in_ready`` and ``load_ready`` fall with it, so that no record is
taken at an edge that resets the logic behind them. ``unload_valid`` and
``force_out_valid`` are 0 from the first rising edge of ``clk`` after
``rst_n`` falls. A run, a clear or an unload in progress is abandoned, and
atoms and forces in flight are lost. The stored-atom memory keeps its
contents. A force-sum word that was being updated may hold its old or its
new value. ``RUN``, ``STATUS``, ``PASS_DONE``, ``LOAD_PTR`` and
``NEAR_COUNT`` return to 0.

The register crossing takes a reset of ``clk`` at the second or third
rising edge of ``cfg_clk`` after ``rst_n`` falls. Up to and including that
edge ``reg_ack`` may still rise for an access that the ``clk`` side
performed before the reset, and such an access counts as acknowledged
before the reset, although its ``reg_ack`` rose after the fall of
``rst_n``. After it no ``reg_ack`` rises until the release has been
passed through. ``reg_ack`` after the third edge therefore tells the host
how an access in progress came through:

* ``reg_ack`` at 1: the access was acknowledged before the reset and is
  subject to it, as any earlier access is. A command in progress is
  abandoned and a register that the reset clears reads 0. ``reg_ack``
  stays at 1 until ``reg_req`` falls.
* ``reg_ack`` at 0: the access is pending over the reset. It is performed
  exactly once after the release, as if issued then, and only then does
  ``reg_ack`` rise. A read returns the value after the release.

An access that starts while the ``clk`` domain is in reset, or in the
first ``cfg_clk`` cycles after the release, is pending in the same way.
It is performed once the synchronized reset has released and the
``cfg_clk`` side has taken both the reset and its release, which takes a
few ``cfg_clk`` cycles. The host needs no wait of its own, since it waits
for ``reg_ack`` in any case.

5.2 ``cfg_rst_n`` alone
-----------------------

While the ``cfg_clk`` domain is in reset, ``reg_ack`` and ``reg_rdata`` are
0, from the first rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls. The
``clk`` domain keeps running. An access whose request overlaps ``cfg_rst_n``
may have taken effect, at most once. If ``reg_req`` is still 1 after the
release, the access is performed exactly once, and ``reg_ack`` rises again
for it.

5.3 ``rst_n`` with ``test_mode`` at 1
-------------------------------------

With ``test_mode`` at 1 both reset synchronizers are bypassed, and
``rst_n`` reaches the ``clk`` registers straight from the pin. It then
acts at each rising edge of ``clk`` at which it is 0, and a single such
edge resets the ``clk`` domain. A tester applies the reset in this way
before capture, with ``rst_n`` at 0 over one rising edge of ``clk`` and
``scan_en`` at 0. ``cfg_rst_n`` stays at 1, so the ``cfg_clk`` domain is
not reset and does not see ``test_mode`` change.

For a reset over one edge, the stream ports show the values listed below:
from the fall of ``rst_n`` to the reset edge, after that edge, and from
the next rising edge on.

=====================  ================  ========  ===============================
Port                   Before the edge   After it  From the next edge on
=====================  ================  ========  ===============================
``atom_in_ready``      0                 0         0 until a ``START``
``force_out_valid``    unchanged         0         0 until a record is accepted
``unload_valid``       unchanged         0         0 until an ``UNLOAD``
``load_ready``         0                 0         1 while no run is active
=====================  ================  ========  ===============================

The block is then in the state after a reset that section 5.1 gives, and
the register crossing behaves as described there, with the rise of
``rst_n`` as the release. Every tile's partial port starts again with 4
credits. A credit in flight on ``partial_credit`` at the reset edge is
dropped, since the partial FIFOs of the reduction are emptied on that same
edge. Both registers of the near-pair count are reset on that edge as
well, so a read of ``NEAR_COUNT`` after it returns 0.

``test_mode`` returns to 0 after the second rising edge of ``clk`` that
follows the rise of ``rst_n``, where the synchronizer has released as well,
and the block goes on undisturbed. If ``test_mode`` returns to 0 earlier,
the ``clk`` domain is held in reset again up to and including that edge.

6 Meeting Requests
==================

Where two requests can meet on one address or resource, the outcome is
given in the table below.

======================================  ==========================================
Case                                    Outcome
======================================  ==========================================
Table, radius or box write during a     Held until the run has ended. The pass
pass                                    in flight uses the old values and the
                                        next run the new ones.
``START`` during a run                  Held until the run has ended, then
                                        starts a new run.
Load while a pass reads the             ``load_ready`` is 0 for the whole run.
stored-atom memory
``UNLOAD`` during a run or during a     Held until the last force-sum write of
sum write-back                          the run. The unload sees every sum.
``CLEAR`` during a run                  Held until the last force-sum write of
                                        the run, then clears every word.
``START`` during a clear or unload      Held until it has finished.
Read during a pass                      Performed at once. ``STATUS`` and
                                        ``PASS_DONE`` show the state at that
                                        cycle. ``NEAR_COUNT`` holds the pairs
                                        loaded into the center registers until
                                        two cycles before, and only grows
                                        during the run, apart from its wrap.
``START`` in the cycle that a request   The count is cleared at the edge that
is counted                              performs the ``START``. Requests loaded
                                        into the center registers from the
                                        edge before it on count in the new
                                        run, and earlier ones do not. In
                                        operation the two never meet, since a
                                        ``START`` waits for the end of the run,
                                        which follows its last request by
                                        more than two cycles.
Access in the first cycle after a       Pending, and performed once the
reset                                   crossing has passed the release to the
                                        ``cfg_clk`` side (section 5.1).
``LOAD_RESTART`` and a load in the      The record accepted at the edge that
same cycle                              performs ``LOAD_RESTART`` is written
                                        at the old pointer. The pointer then
                                        reads 0, and the next record is
                                        written as stored atom 0.
Two passes with the same sum bank       The first atom of the later pass waits
                                        until the earlier pass's sums have
                                        left the tile.
======================================  ==========================================

7 Tile Ports
============

The tile ``pie_tile`` is hardened once and placed eight times. All eight
instances share one pin order on the spine edge. Its ports are listed below.
Every output is driven by a register, and every input is captured by a
register, except ``rst_n`` and the scan ports.

=====================  =====  ======  ===========================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ===========================================
``clk``                in     1       clock
``rst_n``              in     1       synchronous reset from the top, active low
``tile_id``            in     3       tied at the top, 0 to 7
``broadcast_valid``    in     1       a broadcast word is present
``broadcast_kind``     in     1       0 streamed atom, 1 control word
``broadcast_data``     in     128     the word (Block Specification, 2.3)
``broadcast_stop``     out    1       input FIFO filling, at most 6 more words
``partial_valid``      out    1       a partial is present, spends a credit
``partial_kind``       out    1       0 streamed-atom partial, 1 stored-atom sum
``partial_data``       out    96      fx, fy, fz
``partial_credit``     in     1       returns one credit
``xbar_out_valid``     out    1       out leg word present (edge 0)
``xbar_out_data``      out    110     out leg word
``xbar_in_valid``      in     1       in leg word present (captured at edge 4)
``xbar_in_data``       in     110     in leg word
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  ===========================================

A tile sends one partial for every streamed atom, in stream order, and the
four stored-atom sums of a pass, slot 0 first, after the partial of the
pass's last atom.

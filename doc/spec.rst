.. ============================================================================
.. spec.rst : Oolong-PIE block specification
.. ============================================================================

=====================================
Oolong-PIE Pair-Force Block
=====================================

1 Design
========

Oolong-PIE is the pair-force block of the molecular-dynamics node ASIC. It
holds 32 stored atoms in eight identical tiles, four in each, and streams one
atom per cycle past all of them. Each tile tests its four candidate pairs
against the cutoff, keeps the pairs that the Manhattan rule assigns to this
node, and computes far pairs in its own narrow pipeline. Near pairs travel
over a central crossbar to one of the eight full-precision pipelines, one in
each tile, and their forces return to the source tile. The top level reduces
the eight partial forces of each streamed atom to one result on the east
port. After each pass it adds the 32 stored-atom force sums into the
force-sum memory.

The block is built in ASAP7 and runs at 1.1 GHz (909 ps) at SS, 0.63 V,
100 C. It has two levels. The tile ``pie_tile`` is hardened once and placed
eight times as ``u_tile_0`` to ``u_tile_7``. The top ``oolong_pie`` holds the
tiles, the spine logic and eight ``fakeram_256x128`` SRAMs, four for stored
atoms and four for force sums. The node chip carries 24 of these blocks.

The ports, registers and handshakes are given in the interface
specification (Oolong-PIE Interface, sections 2 to 6). This document fixes
the records, the arithmetic, the pass, the units and the physical plan.
Release 1.1 adds one register to release 1.0 (section 11).

2 Records
=========

2.1 Atom record
---------------

Atom records are 128 bits wide. Coordinates are unsigned fixed point in the
node's local frame and never wrap, because the router translates imported
atoms before it sends them. The fields are listed below.

=========  ========  ===========================================
Bits       Field     Meaning
=========  ========  ===========================================
23:0       x         coordinate, unsigned
47:24      y         coordinate, unsigned
71:48      z         coordinate, unsigned
83:72      charge    signed
89:84      type      0 marks a padding record, never kept
107:90     index     atom index
108        last      last streamed record of the pass
127:109    reserved  must be zero, ignored by the block
=========  ========  ===========================================

2.2 Force records
-----------------

Forces are 32-bit two's complement and every sum wraps modulo 2^32. The
force result on the east port and the words of the force-sum memory use the
layouts below.

================  =========  =================================
Record            Bits       Field
================  =========  =================================
Force result      31:0       fx
\                 63:32      fy
\                 95:64      fz
\                 113:96     index of the streamed atom
Force-sum word    95:0       fx, fy, fz as above
\                 127:96     zero
Partial force     95:0       fx, fy, fz as above
================  =========  =================================

2.3 Internal words
------------------

The broadcast bus carries streamed atoms (``broadcast_kind`` 0) and control
words (``broadcast_kind`` 1). A control word is one of the two commands
below.

============  ============  =================================================
Command       Bits          Field
============  ============  =================================================
any           127:126       0 load a stored atom, 1 write a register
load          125:123       destination tile
\             122:121       destination slot
\             107:0         atom record fields as in 2.1
write         43:32         register address
\             31:0          register data
============  ============  =================================================

A crossbar leg word is 110 bits wide. A request carries a near pair from its
source tile to a full-precision pipeline, and a response carries the force
back.

============  =========  ======================================================
Word          Bits       Field
============  =========  ======================================================
both          109        kind, 0 request and 1 response
\             108:106    route: source tile of a request, destination of a
                         response
\             105:104    stored slot
\             103:98     window tag
request       17:0       dx, signed
\             35:18      dy, signed
\             53:36      dz, signed
\             65:54      charge of the streamed atom
\             77:66      charge of the stored atom
\             97:78      zero
response      95:0       fx, fy, fz
\             97:96      zero
============  =========  ======================================================

3 Arithmetic
============

The arithmetic is exact integer arithmetic. ``a >>> k`` is an arithmetic
shift right, which rounds toward minus infinity. ``rhe(v, k)`` divides by
2^k and rounds half to even, and is the only rounding step of a pair.
``wrap(v)`` keeps the low 32 bits as two's complement. Every sum of forces is
exact modulo 2^32, so the results do not depend on the order of addition.
The reference model is the normative form of this section.

3.1 Pair test
-------------

Each streamed atom s is paired with each of the four stored atoms t of a
tile. The pair is kept when every step below passes, in this order.

1. Neither atom is padding (type 0).
2. The differences ``d = s - t`` on x, y and z each lie in -131071 to
   131071, so that they fit 18-bit signed words.
3. The coarse squared distance ``r2c = cx^2 + cy^2 + cz^2``, where
   ``c = |d| >> 9`` on each axis (8 bits), is below ``CUTOFF_SQ``.
4. The Manhattan rule of 3.2 assigns the pair to this node.

A kept pair is near when ``r2c < NEAR_SQ`` and far otherwise.

3.2 Manhattan rule
------------------

The home box of the node is ``[lo, hi)`` on each axis, from the registers
``BOX_LO`` and ``BOX_HI``. On one axis, with p the coordinate of s and u the
coordinate of t, the distances are computed as in the table below.

==============  ==================  ===========================
Position of s   Outside distance    Face distance of t
==============  ==================  ===========================
p < lo          lo - p              u - lo + 1
p >= hi         p - hi + 1          hi - u
otherwise       0                   0
==============  ==================  ===========================

``d_s`` is the sum of the outside distances of s over the three axes, and
``d_t`` the sum of the face distances of t (signed). The pair is kept when
``d_t > d_s``, or when ``d_t = d_s`` and the index of t is lower than that of
s. A point on either side of a shared face measures the same distance to it
from both nodes, so two neighbouring nodes keep each pair exactly once. Two
home atoms meet once and a self pair never. The face distances of a stored
atom are computed when it is loaded.

3.3 Full-precision pipeline (near pairs)
----------------------------------------

Inputs are the 18-bit differences dx, dy, dz and the charges qs and qt. The
coefficients come from the near kernel table (16 segments, register map in
the interface specification). ``NEAR_SHIFT`` (0 to 31) scales the squared
distance onto the segments, so that the segments span the near radius in
use. Distances past the last segment take its end point.

========  ====================================  ==========================
Step      Formula                               Width
========  ====================================  ==========================
1         r2 = dx^2 + dy^2 + dz^2               36 bits, unsigned
2         u = min(r2 >> NEAR_SHIFT, 65535)      16 bits
3         seg = u >> 12, t = u & 4095           4 and 12 bits
4         h = b[seg] + ((c[seg] * t) >>> 12)    17 bits, signed
5         f = a[seg] + ((h * t) >>> 12)         25 bits, signed
6         qq = qs * qt                          24 bits, signed
7         g = (qq * f) >>> 24                   25 bits, signed
8         F = wrap(rhe(g * d, 8)) on each axis  32 bits
========  ====================================  ==========================

3.4 Narrow pipeline (far pairs)
-------------------------------

The narrow pipeline works on 12-bit differences ``e = d >>> 6`` and the
narrow kernel table (8 segments), scaled by ``NARROW_SHIFT`` (0 to 31) in
the same way.

========  ====================================  ==========================
Step      Formula                               Width
========  ====================================  ==========================
1         r2 = ex^2 + ey^2 + ez^2               24 bits, unsigned
2         u = min(r2 >> NARROW_SHIFT, 65535)    16 bits
3         seg = u >> 13, t = (u >> 1) & 4095    3 and 12 bits
4         f = a[seg] + ((b[seg] * t) >>> 12)    17 bits, signed
5         qq = qs * qt                          24 bits, signed
6         g = (qq * f) >>> 16                   25 bits, signed
7         F = wrap(rhe(g * e, 2)) on each axis  32 bits
========  ====================================  ==========================

3.5 Sums
--------

F is the force on the streamed atom. The partial force of a streamed atom
in one tile is the sum of F over the pairs that the tile kept, and the force
result is the sum of the eight partials. The stored-atom sum of a slot is the
sum of -F over the pairs kept with it during the pass. After the pass, each
stored-atom sum is added into the force-sum word of its atom.

Every record accepted on the west port gives exactly one force result on the
east port, in the order accepted. A padding record gives a zero force with
its own index.

4 Pass
======

A run is started by the ``START`` command and takes ``RUN.count`` passes
over the blocks ``RUN.first``, ``RUN.first + 1`` and so on, modulo 32. A block
b holds the 32 stored atoms ``32b`` to ``32b + 31``. Stored atom i lives at
word ``i / 4`` of SRAM ``i mod 4`` in both memories. The steps of a pass are
listed below.

======  ==========================================================  ============
Step    Action                                                      Cycles
======  ==========================================================  ============
1       Read the 32 stored atoms of the block (8 words from each    Interface,
        stored-atom SRAM) and broadcast them as load words          3.1
2       Broadcast streamed atoms from the west port, one a cycle,   stream
        up to and including the record flagged last                 length
3       Drain the pipelines and send the last force results         about 40
4       Send each tile's four stored-atom sums to the spine and     about 20
        add them into the force-sum SRAMs
======  ==========================================================  ============

Step 1 takes the gap between two streams that the Oolong-PIE Interface
gives in section 3.1. The cycle counts of steps 3 and 4 are typical for the
reference workload, not bounds.

Stored atom ``32b + j`` goes to tile ``j mod 8``, slot ``j / 8``, so spatial
neighbours in memory land in different tiles. Load words are broadcast in
the order of j. Steps 3 and 4 of a pass overlap steps 1 and 2 of the next,
so the gap between two passes is step 1 alone. Each tile keeps two banks of
stored-atom sums, chosen by the parity of the pass. The filter holds the
first streamed atom of a pass until the bank of the same parity has been
sent and cleared, so a pass never adds into sums that an earlier pass has
not yet sent.

The run ends when the force-sum words of its last pass are written. The
west port accepts records only during step 2 of a pass of a run.

5 Units
=======

5.1 Tile
--------

The tile writes each broadcast word into a 12-entry input FIFO.
``broadcast_stop`` is raised from the fill level of that FIFO, and at most 6
words arrive after it rises. The filter takes the next word when it is a
control word, or when it is a streamed atom, both pair queues have at least
four free entries, the window has a free entry, and the bank rule of
section 4 allows it. The filter runs the four pair tests of 3.1 in parallel.

Far pairs enter the far queue in stream order and leave it into the narrow
pipeline, so far results come out in stream order. Near pairs enter the near
queue and leave on the out leg in stream order, and their forces return in
the same order. A response from the tile's own full-precision pipeline
always takes the out leg ahead of a request.

Each streamed atom takes one window entry, which records how many far and
near results it awaits and its bank. The window holds 40 atoms. The partial
force of the oldest entry leaves on the partial port once its counts reach
zero and the tile holds a credit. Every result is also subtracted into the
stored-atom sum of its slot in the entry's bank. After the last result of a
pass, the four sums of that bank leave on the partial port, slot 0 first,
and the bank is cleared.

The partial port starts each reset with 4 credits. Each word sent spends
one, and each cycle of ``partial_credit`` returns one, which the tile may
spend in the next cycle.

5.2 Crossbar
------------

Each tile has one out leg and one in leg of 110 bits, 16 legs in all. The
forward path of a pair and the return path of its force each take exactly 4
cycles, tile port to tile port.

======  =========================================================
Edge    Register
======  =========================================================
0       tile out-leg register, inside the source tile
1       center in-leg register, one for each out leg
2       switch register, after allocation
3       center out-leg register, one for each in leg
4       tile in-leg register, inside the destination tile
======  =========================================================

The crossbar never stalls and holds no queue. Every full-precision pipeline
accepts one pair per cycle and has the same fixed latency, and a tile sends
at most one request a cycle, so two responses for one tile never reach the
center in the same cycle. Each response takes the in leg of its route, and
the requests take the remaining in legs, of which there are always enough.
Requests are assigned to free legs in a rotating order starting at a pointer
that advances each cycle, so no pipeline is favoured. A request may go to its
own tile.

5.3 Top
-------

The feeder reads the west port, sequences the passes, reads the stored
atoms and broadcasts all words. It places one register stage in the spine
for each tile column, chained from west to east, so no net fans out to more
than two tiles and column c sees each word c cycles after column 0.

The reduction keeps a 4-entry FIFO for each tile and returns a credit as an
entry frees. A streamed-atom partial is joined with the other seven in a
three-level adder tree, and its index is taken from an index FIFO that the
feeder fills in stream order. Stored-atom sums go to the force-sum unit,
which reads, adds and writes one force-sum word at a time on each SRAM.

The register port runs on ``cfg_clk``. Its request and acknowledge cross
through two-flop synchronizers, and the registers themselves are in the
``clk`` domain. A flag set by each reset of ``clk`` crosses to ``cfg_clk``
the same way, and ``reg_ack`` and the flag's capture cross back, so that
the ``cfg_clk`` side decides whether an access in progress was
acknowledged before the reset or is performed after it.

6 Clocks, Resets and Modes
==========================

The clocks are listed below.

===========  ===================  ==========  =================================
Clock        ``func``             ``shift``   Domain
===========  ===================  ==========  =================================
``clk``      909 ps (1.1 GHz)     10 ns       everything but the register port
``cfg_clk``  4.0 ns (250 MHz)     10 ns       register port front end
===========  ===================  ==========  =================================

``cfg_clk`` is asynchronous to ``clk``. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps. Timing carries 5% OCV on cells and nets
and 10% on the SRAMs, whose Liberty is typical only.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain. All other registers use the synchronized
reset synchronously, and datapath registers have none. The effect of each
reset at the ports is given in the interface specification.

Scan is full. Each chain stays in one clock domain. The tile has 8 chains
and the top brings each tile chain to its own pair of scan ports. The top's
own flops form 7 chains in the ``clk`` domain and one in the ``cfg_clk``
domain. The reset synchronizers stay out of the chains and are bypassed by
``test_mode``. Clock gates are ASAP7 ICG cells behind ``pie_clock_gate``,
with the test enable on ``scan_en``.

7 Timing Budget
===============

7.1 Period
----------

The ``clk`` period of 909 ps at SS, 0.63 V, 100 C is shared as below. The
logic figure is what a stage may hold before the 5% data derate.

==========================================  ==========
Item                                        ps
==========================================  ==========
Period                                      909
Setup uncertainty (3%)                      27
Scan flop clock to output, derated          95
Setup time                                  30
Clock OCV on the unshared tree              12
Logic, before the 5% derate                 about 710
==========================================  ==========

Multipliers of 18 bits or more therefore take two stages, and no stage
holds more than one multiply or one 32-bit add. A crossbar leg has a full
cycle for about 170 um of wire, which takes 100 to 130 ps with repeaters.

7.2 Queues and window
---------------------

The near round trip sets the window. A near pair spends about 3 cycles in
the filter, 4 on the forward path, the latency of the full-precision
pipeline, one in the out-leg register, 4 on the return path and about 2 in
the accumulation. With a pipeline of about 15 stages this is about 30
cycles, and the atoms waiting in the near queue behind a busy out leg add a
few more. A window of 40 atoms covers it with margin. The filter reserves
four entries in each pair queue for every atom in its stages, so queues of
16 entries held the reference workload to 0.71 atoms per cycle. The pair
queues therefore hold 32 entries each.

7.3 Flow control
----------------

A word broadcast from column 0 reaches column c after c + 1 register
stages, and ``broadcast_stop`` returns through one register in the tile and
one in the spine. At most 6 words can arrive after a tile raises the stop,
so the stop is raised at a fill level of 6 of the 12 entries.

8 Clocking
==========

``clk`` enters at the southwest corner pin. A trunk on M6 and M7 runs to the
center of the spine, and a balanced tree there feeds the eight tile clock
pins and the spine's own registers. The tile tree is built once and the
top tree allows for its insertion delay. The budget from the corner pin to
any flop is 595 ps, shared as below.

==========================================  ==========
Segment                                     ps
==========================================  ==========
Trunk, about 250 um                         about 150
Spine tree to the tile pins                 about 100
Tile tree, pin to flop                      about 250
Margin                                      about 95
==========================================  ==========

Skew is held within 100 ps over all flops of both levels. ``cfg_clk`` feeds
only the register port's front end and needs no trunk.

9 Power
=======

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The tile takes 0.5% from its M5 pins to its cells and the
top 2.5% from the bumps to the tile pins and SRAMs. Each SRAM is taken at
8 mW. A group of four SRAMs draws 32 mW over about 90 by 84 um, about
4.2 W/mm2, twice the die's average, so the top grid carries full-width M8
and M9 straps over each group. The chip feeds each rail from bumps on M9 at
a 50 um pitch, and the drop analysis takes each bump as points along the
straps under a 16 um pad.

10 Floorplan
============

10.1 Tile
---------

The first synthesis sets the tile outline. The tile holds 61,941 cells, of
which 18,508 are flops and 249 clock gates (synthesis of the tile at the
kernel-scale change, runs/README.rst). The planned 26,000 cells did not
allow for the window's 40 x 96 bits of partial forces, the two banks of
sums, or the 32-entry pair queues, which the filter needs to reach 0.95
atoms per cycle. ``NARROW_PIPELINES`` is 1, the setting nearest the plan:
with 2 the tile has 74,493 cells.

The cell area, with every flop counted at the size of its scan twin, is
11,997 um2. At 58% utilization and a height of 1.5 times the width, the
core is 117.504 by 176.040 um and the outline 119.664 by 179.280 um. The
475 signal pins lie on the south edge in one order, alternating between M3
and M5. The grid uses M1 and M2 rails and M5 straps, which are also the
tile's power pins. The tile routes on M1 to M5.

10.2 Top
--------

The top places four tiles in a north row at R0 and four in a south row at
MX, so that every pin edge faces the spine. The channels between tiles are
10 um. The spine is about 101.5 um tall: an 8.6 um band, the 84 um SRAMs
and an 8.9 um band. The four stored-atom SRAMs stand at the west end near
the atom input and the feeder, and the four force-sum SRAMs at the east end
near the reduction. Each group is two facing pairs that share a 12 um pin
channel. The crossbar and the reduction are placed in the middle of the
spine. The die is about 517 by 469 um, so an outer crossbar leg runs about
250 um and the clock trunk about 300 um from the corner to the spine
center. Top signals route on M2 to M7, and over the tiles on M6 and M7
only.

11 Releases
===========

Release 1.0 is the signed-off design at commit 12d921e. Release 1.1 adds the
near-pair count ``NEAR_COUNT`` as a functional ECO on the routed 1.0 top.
The tile, the records, the arithmetic and the pass are the same in both.
The releases differ as listed below, and both register maps are given in
the interface specification (Oolong-PIE Interface, section 4.2).

=======  ============  ===================================  ==============================
Release  ``ID``        Registers                            Layout
=======  ============  ===================================  ==============================
1.0      0x50494501    no ``NEAR_COUNT``                    signed off
1.1      0x50494502    ``NEAR_COUNT`` added at 0x012        ECO on the routed 1.0 top,
                                                            tile unchanged
=======  ============  ===================================  ==============================

The count is kept in the spine beside the crossbar center, in two
registers on ``clk``. The first holds a 4-bit population count of the
eight request flags of the center in-leg registers, where a flag is the
register's valid and a request kind together. The second is a 32-bit
accumulator that adds the first every cycle and is cleared by a ``START``
that begins a run. The count therefore lags the center registers by two
cycles. Both registers take the synchronized reset, so a reset over one
edge in test mode leaves no count behind. The count is read through the
register port's read-data register and adds no crossing.

The change adds 36 flops to the top. The new flops are
scan flops on the top's ``clk`` chains, spread over the shorter chains so
that the chain lengths stay balanced. They are clocked without a clock
gate from the nearest leaf of the spine tree, because a gate hung on a
spine leaf adds its delay to their insertion and breaks the insertion and
skew limits of section 8. Their paths are repaired for setup and hold on
parasitics extracted from the routed layout, with every cell of 1.0 held
in place and size.

12 Release 1.2
==============

Release 1.2 is a new base of both levels with the function, register map
and cycle behaviour of release 1.1, built to draw less power at the same
frequency, outline, pins and clock arrival. ``ID`` stays 0x50494502.

12.1 Power window
-----------------

Power is judged over the stream of the workload run, from the ``clk`` edge
that takes the first atom at the west port to the edge that takes the last
atom of the run's last pass. The bench prints the two times as ``FIGURE
stream_start_ns`` and ``FIGURE stream_end_ns`` for the first run of every
test. Reset, the loads, the register writes and the unload lie outside the
window. Each level's own logic draws at least 10% less than release 1.1 on
that window: the tile's power (tile 0 of the top's workload), and the top's
power less that of its tiles and SRAMs. The SRAM's Liberty charges its clock
pin on every edge whatever the enable, so a saving there rests on the model,
is reported apart as an estimate and counts toward neither target.

12.2 Outlines, pins and clock arrival
-------------------------------------

Both floorplans take release 1.1's die and core as fixed values: the tile
119.664 by 179.280 um with its core 117.504 by 176.040 um, and the top
517.104 by 468.720 um. The tile's cells must fill its core within 1.5
points of 58%. The signal pins of both abstracts, their shapes and the
tile's pin order are release 1.1's. The mean ``clk`` arrival at the top's
port registers stays within 5 ps of 515, 401 and 337 ps at SS, TT and FF.

12.3 Spare cells
----------------

Each tile and the spine carry groups of spare gates for a later metal-only
ECO. A group holds the ten LVT cells below, placed in a line on one row.
Every input of the group is tied low by the group's own tie cell, every
output is left open, and every cell is marked dont_touch. There are no
spare flops.

=========================  =====  ===============================
Cell                       Count  Use
=========================  =====  ===============================
``INVx2_ASAP7_75t_L``      2      inversion, a weak buffer pair
``NAND2x1_ASAP7_75t_L``    2      two-input logic
``NOR2x1_ASAP7_75t_L``     2      two-input logic
``AOI22x1_ASAP7_75t_L``    1      a mux or four-input term
``OAI22x1_ASAP7_75t_L``    1      a mux or four-input term
``BUFx2_ASAP7_75t_L``      1      a buffer or delay
``TIELOx1_ASAP7_75t_L``    1      the group's tied input level
=========================  =====  ===============================

The groups stand on a regular grid after global placement, as below.
Detailed placement moves each cell to the nearest legal site.

=========  ==============================  ======  ======  ==============
Level      Region                          Grid    Groups  Cells
=========  ==============================  ======  ======  ==============
Tile       the whole core                  5 x 7   35      350
Top        the spine between the SRAM      9 x 3   27      270
           groups, clear of their halos
=========  ==============================  ======  ======  ==============

That is about 0.5% of each level's placed cells (70,674 in a tile and 53,685
in the top's own logic in release 1.1). The flow stops if a level's spares
fall outside 0.4% to 0.6% of the cells in its database at the point where
they are added, taps counted. Utilization, power and every check count them.


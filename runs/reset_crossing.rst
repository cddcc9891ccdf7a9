.. ============================================================================
.. reset_crossing.rst : register crossing and readys over a reset of clk
.. ============================================================================

===================================
Register Crossing over a clk Reset
===================================

1 Faults
========

Three faults of release 1.2 were found at the top's ports with ``rst_n``
alone falling in mid-access or mid-transfer.

* An access that the ``clk`` side had performed when ``rst_n`` fell was
  acknowledged after the release, but the reset had cleared what it
  started: a ``CLEAR`` or ``UNLOAD`` did nothing, a ``RUN`` write read 0
  and a read returned the value from before the reset. The ``clk`` side's
  acknowledge took no reset and barred a second perform.
* A write that the tiles keep reached the register file but was dropped
  from the feeder's broadcast chain and the tiles' input FIFOs by the
  reset, while its acknowledge survived. ``CUTOFF_SQ`` then read 2000 and
  the tiles kept 30000.
* ``load_ready`` and ``atom_in_ready`` were registers that took the
  synchronized reset at the edge, so the edge that reset the logic behind
  them still completed a handshake and dropped its record.

2 Fix
=====

Each reset of ``clk`` now sets a flag that crosses to ``cfg_clk``. The
``cfg_clk`` side decides at the edge that takes the flag: an access whose
``reg_ack`` has risen by then is acknowledged, and ``reg_ack`` stays at 1
until ``reg_req`` falls; any other is pending, ``reg_ack`` does not rise
for it, and the ``clk`` side, which copies the synchronized ``reg_ack``
while the flag is set, performs it again after the release. The flag is
cleared once the ``cfg_clk`` side has taken it, and no access is performed
until that side has seen it fall. A write that the tiles keep is
acknowledged 7 ``clk`` edges after its perform, when the last column's
tables hold it. Both readys are their registers gated by the synchronized
reset, which falls with ``rst_n``, and an assertion in each unit checks
that the register is 0 when the reset rises.

The new paths are constrained in the top's port constraints: one ``clk``
period from ``cfg_clk`` to ``clk``, as the other way round, and a false
path from the last reset synchronizer flop to the two readys, whose proof
is the pair of assertions. The sign-off configuration names the three new
synchronizers.

3 Bench
=======

The bench's ``reset_clk`` run gained a case for each fault, and two of its
checks were corrected: the ``UNLOAD`` cut by the reset must now be pending
and send its 1,024 words after the release, and with ``test_mode`` at 1
the readys must be 0 from the fall of ``rst_n``. On release 1.2's RTL the
run failed with 296 failures, among them:

::

   readies did not fall with rst_n: atom_in_ready 1 ...
   north: load_ready 1 at the edge that takes the clk reset, load_valid 1, test_mode 0
   register: an UNLOAD reset just after its perform was acknowledged, it must be pending
   RUN read pending over the reset returned 00000c07, expected 0 ...
   north: unload word 96 seen 0000...4e59f... expected 0
   a CUTOFF_SQ write reset before it reached every tile was acknowledged

The other ten runs passed there, and all eleven pass on the new RTL
(32.65 s in all). Three cases pass on both RTLs, since the old one gives
the same outcome at their timing: a ``RUN`` write acknowledged before the
reset, a ``CUTOFF_SQ`` write acknowledged before it, and a ``RUN`` write
with ``rst_n`` falling 6 ns after ``reg_req``. In the last, the clk side
performs the write at about 2.5 ns, and ``reg_ack`` rises at the
``cfg_clk`` edge 5.5 ns after the fall of ``rst_n``, which is the edge
that takes the reset. The write therefore counts as acknowledged and is
cleared by the reset, as it was before the fix, and the host learns it from
``reg_ack`` after the third edge. The first fault was found at this
timing, and its ``CLEAR`` thus still comes through acknowledged and
abandoned, now as the Interface states. A fall within about 1 ns after the
perform leaves the access pending. A ``CUTOFF_SQ`` write at the second
fault's timing (3.0 ns) is pending and is performed again.

The kept-setting case writes ``CUTOFF_SQ`` 0 rather than 2000, since the
case files hold results for the case's own cutoff alone and 0 keeps no
pair, so that every result of the next run is known exactly.

Mutants of ``pie_reg_port`` made by hand, outside the sign-off command:
dropping the clk side's copy of ``performed`` or of ``acknowledge`` while
the flag is set is caught. Five survive. Four remove a cycle of margin
that the flops after the synchronizers give (``taken_returned_late``,
``reset_taken_late``) or clear the flag a cycle early; they matter only
when a synchronizer resolves a cycle late, and the simulator has no
metastability. One shortens the kept write's 7-edge wait to 2, which at the
rated clocks is hidden behind the acknowledge's own crossing. The mutants'
patches were not kept.

4 Layout
========

The tile is unchanged. The top was laid out again from synthesis on the
new RTL. A first run, made before the ``cfg_clk`` to ``clk`` bound was
written, stopped at the recovery stage's clock step with setup at SS under
the routed margin; its paths were not read. The runs are listed below, with the mean clk arrival after the
recovery stage's clock step and its setup at SS, both from that stage.

================================  ==========================  ========  ===========
Top run                           Mean clk arrival SS/TT/FF   Setup SS  Outcome
================================  ==========================  ========  ===========
release 1.2's RTL, same machine   513.2 / 403.0 / 341.4 ps    34.4 ps   reference
new RTL                           519.5 / 417.5 / 362.7 ps    23.9 ps   arrival missed
every clock gate moved            513.2 / 402.1 / 339.1 ps    2.7 ps    setup missed
gates beyond 150 um moved         509.5 / 395.1 / 329.4 ps    15.6 ps   arrival missed
and RVT trunk choices             511.0 / 400.4 / 335.5 ps    27.4 ps   flat timing
rst_n false path, port cells      514.8 / 400.6 / 337.6 ps    30.2 ps   kept
================================  ==========================  ========  ===========

On the new RTL the whole clk tree came out 35 ps late at every corner, with
every leaf in SLVT (545.2, 433.9 and 371.7 ps), so no share of LVT leaves
could reach the chip's arrival. The deepest gated tree sets the latency of
the whole tree, and that was the load record's gate: 138 flops up to
226 um from a gate that placement had pulled to the north edge, toward its
enable's port, built 7 levels and 240 ps deep (211 ps on release 1.2's
RTL). Moving every gate to the middle of its flops took the east port's
queue gates away from ``force_out_ready``, whose enable paths then lost
their margin once the tree went to LVT:

::

   Startpoint: force_out_ready (input port clocked by clk)
   Endpoint: u_reduction.u_east.u_queue.g_entry[0].u_entry.u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                        2.7   slack (MET)

Only gates with a flop beyond 150 um now move (the load record's, the
level-2 index's and the read data's). The tree then came out early, and
with every leaf in LVT short at TT and FF. The trunk's four buffers may now
also take RVT, and the share of LVT leaves is sampled in 20 steps.

That top passed the sign-off slack check (+16.1 ps setup, +9.3 ps hold),
but flat timing read -6.2 ps at SS on ``force_out_ready`` into the first
east queue gate's enable. The recovery stage had given the port's first
buffer its LVT twin (36.2 ps, and a 48.6 ps slew that took the OR behind it
to 51.6 ps), with the top's own setup still over its 15 ps floor. Flat
timing counts the port budgets from the mean clk arrival of every
register, the tiles' too, which lay 49 ps after the top's own mean
(reference register at 559.6 ps against 511.0 ps). Cells on paths from the
input ports within 50 ps of the floor now keep SLVT (9 cells). The hand-off
check then also showed the path from ``rst_n`` through the gate to the two
readys, which the max-delay bound on ``rst_n`` timed against the output
budgets, 495 ps apart in the mode and the hand-off constraints. That path
carries only the asynchronous fall of ``rst_n`` and is now a false path
with the one from the synchronizer. The constraint changed synthesis's
input, so the kept run is a new layout, with its own tree.

=================================  ==============  ==============
Figure of the top                  RVT trunk run   kept run
=================================  ==============  ==============
trunk, LVT leaves                  SL/R/R/R, 587   R/L/SL/SL, 777
flow setup at SS, final            +7.7 ps         +4.3 ps
flow hold at FF, final             +10.5 ps        +4.9 ps
flat setup at SS                   -6.2 ps         +4.3 ps
flat hold at FF                    +8.5 ps         +5.8 ps
own power on the window            30.398 mW       30.391 mW
=================================  ==============  ==============

The power figures are the sign-off command's power check on each layout,
against the goal of at most 30.40 mW. Release 1.2's RTL, rebuilt on the
same machine, gave 30.078 mW. The kept top has 1,152 slew repair buffers
against 804, from more slew misses at its global route (954 against 781),
and 1,825 data cells in LVT against 3,390, and the
margin left is 0.009 mW.

5 Sign-off
==========

One ``make signoff SIGNOFF_FLAGS=--record`` at commit d98b0dd on the kept
layouts gave SIGNOFF PASS at the tile (28 checks) and at the top (30
checks), and every project check passed (Sign-off Runs, section 14):

================================  ===================  ===================
Figure of the top                 release 1.2          this change
================================  ===================  ===================
setup at SS, sign-off             +15.5 ps             +15.2 ps
hold at FF, sign-off              +3.1 ps              +5.8 ps
flat setup at SS                  +2.5 ps              +4.3 ps
own power on the window           30.078 mW            30.391 mW
mean clk arrival SS/TT/FF         513.1/402.9/341.4    514.8/400.6/337.5
mean cfg_clk arrival at SS        102.7 ps             162.3 ps
synthesized cells                 28,101               27,967
placed cells                      42,447               42,199
================================  ===================  ===================

The ``cfg_clk`` tree is two levels deeper than before (5 against 3), since
it now also reaches the crossing's synchronizer beside the ``clk`` side of
the register port in the spine. No goal holds its arrival.

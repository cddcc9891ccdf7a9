.. ============================================================================
.. kept_write_wait.rst : kept write's wait over a given-up request
.. ============================================================================

======================================
Kept Write Given Up in a cfg_clk Reset
======================================

1 Fault
=======

A write of a register that the tiles keep is acknowledged 7 ``clk`` edges
after its perform. The countdown that makes this wait was started by the
perform and cleared only by ``rst_n``, and its last step acknowledged
whatever request was present at that edge. A host that gave up such a
write in a reset of ``cfg_clk`` just after the ``clk`` side performed it,
and raised another kept write in the first ``cfg_clk`` cycle after the
release, could see the second write acknowledged at the edge that
performed it: 3 ``cfg_clk`` cycles after ``reg_req`` instead of 5, before
every tile held the value. A reset of ``clk`` in the next 7 cycles would
then leave the register file with the new value and some tiles with the
old one.

The fault needs the first perform within the last two or three ``clk``
cycles before the ``clk`` side sees the request fall, so an idle write,
which is performed about 2.5 ns after ``reg_req`` rises, never meets it.
A write held by a ``CLEAR`` and released at its end can.

2 Fix
=====

The countdown is cleared while the synchronized request is low, so it ends
with the access that started it. Between two accesses the ``clk`` side
always sees the request low: ``reg_ack`` falls only after it has, and a
request given up in a reset of ``cfg_clk`` stays low for at least one
``cfg_clk`` cycle, more than four ``clk`` cycles at the rated clocks.
No other behaviour changes: an idle kept write is still acknowledged 5
``cfg_clk`` cycles after ``reg_req``, and the wait still spans the 7 edges
to the last column's tables.

3 Bench
=======

The register monitor now fails a write of a kept register whose ``reg_ack``
rises fewer than 5 ``cfg_clk`` cycles after ``reg_req``, in every run.
``reset_cfg`` ends with 24 rounds: a ``CLEAR``, a ``CUTOFF_SQ`` write of
the value it holds, held by the clear, a reset of ``cfg_clk`` that falls
0.3 ns before a give-up edge and ends 1 ns after it, ``reg_req`` dropped at
that edge, and a ``NEAR_SQ`` write on the next edge. The give-up edge lies
58, 59 or 60 cycles after the ``CLEAR``'s request, about where the clear
ends, and the ``CLEAR`` starts from eight ``clk`` phases.

On the previous RTL ``reset_cfg`` failed in 5 of the 24 rounds:

::

   BENCH FAIL reset_cfg case faces at 10717.337 ns: register: write of kept
     register 005 acknowledged 3 cfg_clk cycles after reg_req, before every
     tile holds it

With the fix every round's ``NEAR_SQ`` write waits 5 cycles, and all 11
runs pass (34.35 s in the simulator on a machine busy with the tile's
layout). The loss through a reset of ``clk`` that the early acknowledge
allows was reasoned from the RTL and not run.

A mutant made by hand, outside the sign-off command, that shortens the
kept write's wait from 7 edges to 2 survived the bench before. The monitor
now fails it in the ``registers`` run at every kept write:

::

   BENCH FAIL registers case tables at 1429.337 ns: register: write of kept
     register 206 acknowledged 4 cfg_clk cycles after reg_req, before every
     tile holds it

Its patch was not kept. The rounds place their give-up edges by the length
of a clear, which no port shows to the edge, so a later change of that
length could leave every round outside the fault's window without a
failure.

4 Layout
========

The tile is unchanged. The top was laid out again from synthesis on the new
RTL: 27,969 cells synthesized, 2 more than before. The recovery stage
chose the trunk R/R/L/SL with 687 tree buffers in LVT and 2,989 data cells
to LVT, and read the mean clk arrival at 513.4, 400.7 and 336.7 ps. Its
own figures:

=============================  ==========  ==========
Recovery stage                 before      after
=============================  ==========  ==========
setup at SS                    +47.0 ps    +15.1 ps
hold at FF                     +10.5 ps    +8.7 ps
power at TT, flow estimate     30.849 mW   30.617 mW
=============================  ==========  ==========

Detailed routing ended with 0 violations and no antenna fault. Before the
whole sign-off, the sign-off command's power check on this layout read
119.083 mW with 88.710 mW of macros, 30.374 mW of the top's own (goal at
most 30.40), and its slack check +15.6 ps setup at SS and +8.7 ps hold at
FF.

5 Sign-off
==========

One ``make signoff SIGNOFF_FLAGS=--record`` at commit b066a57 gave SIGNOFF
PASS at the tile (28 checks) and at the top (30 checks), and every project
check passed, in 68 min (Sign-off Runs, section 15). The tile's figures
equal release 1.2's. The top's are listed below beside those of the
previous recording run (section 14 there):

================================  ===================  ===================
Figure of the top                 reset crossing       this change
================================  ===================  ===================
setup at SS, sign-off             +15.2 ps             +15.6 ps
hold at FF, sign-off              +5.8 ps              +8.7 ps
flat setup at SS                  +4.3 ps              +5.2 ps
flat hold at FF                   +5.8 ps              +8.5 ps
own power on the window           30.391 mW            30.374 mW
mean clk arrival SS/TT/FF         514.8/400.6/337.5    513.4/400.6/336.7
mean cfg_clk arrival at SS        162.3 ps             159.0 ps
clock skew, all flops             71.6 ps              54.1 ps
SLVT share of the top's cells     1.55%                9.43%
synthesized cells                 27,967               27,953
placed cells                      42,199               42,202
================================  ===================  ===================

The top's SLVT share comes from the project's own check and stays far
under the limit of 32% over both levels (11.63%). Its rise was not traced
to a cause: the recovery stage moved 2,989 data cells to LVT this time, and
the layout is a new one from synthesis.

No ECO was made, since the top was laid out again by the committed flow.

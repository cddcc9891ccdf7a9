.. ============================================================================
.. mutants.rst : surviving mutants of the top and their answers
.. ============================================================================

==================
Surviving Mutants
==================

Runs
====

CI's run of ``signoff run signoff/oolong_pie.toml --only
lock,design,bench,coverage,mutants -j 5`` on commit e024a0f caught 26 of
the 30 mutants drawn from all logic (86.7%, bar 85%) and 18 of the 20 drawn
from control logic (90%, bar 70%). The tile's runs caught every mutant
drawn. Each survivor was read against the RTL and the specification.

==========  ===========================================  ==========================
Survivor    Change                                       Answer
==========  ===========================================  ==========================
18, all     crossbar ``free_rank``, bit 1 of             equivalent
            ``k - pointer`` stuck at 0
21, all     ``u_reset_sync.stage_2`` never reset         caught by a sharper check
22, all     ``u_tile_2.tile_number[1]`` stuck at 1       equivalent
28, all     ``u_tile_3.u_window.port_read``, bit 61 of   equivalent
            the running OR stuck at 0
105, ctrl   ``credit_return`` reset of ``u_tile_2``      caught by a reset with
            never applied                                ``test_mode`` at 1
108, ctrl   state gate of window entry 12 always on      equivalent
==========  ===========================================  ==========================

Answers
=======

Survivor 21 delays the internal ``clk`` reset by one edge. The interface
now states that the ports show a reset from the first rising edge of their
clock after the reset pin falls, which the synchronizers' asynchronous
clear gives, and the bench judges the ports quiet from that edge instead of
the second (commit dd3a076). With the change applied by hand to a scratch
copy of the RTL, ``reset_clk`` failed five times (``ports not quiet in the
clk reset``), and the same change on the ``cfg_clk`` synchronizer failed
``reset_cfg``. The real RTL passes both, also from random and all-ones
starts. An ``--only`` run of the same checks on that commit then caught 27
of 30 and 18 of 20.

The others cannot be told from the design in functional operation:

* 18: the changed subtraction is ``0 - pointer``, compared only against leg
  2, which stands exactly two places ahead of leg 0 for every one of the
  eight pointer values, so the order never changes.
* 22: synthesis makes ``tile_number`` a register that loads 2 at every
  edge, so bit 1 is 1 from the first edge on, and the design must work from
  any start state before it.
* 28: ``group_entry`` selects at most one entry, so whenever this entry's
  term is used, every term ahead of it in the OR is 0.
* 105: with ``test_mode`` at 0 the synchronized reset is low for at least
  two edges, and ``partial_credit`` is cleared at the first, so
  ``credit_return`` is 0 at release either way. With ``test_mode`` at 1 and
  a reset pulse over one edge it would show; the interface uses
  ``test_mode`` at 1 only in shift mode, so no test was written and the
  case stays open.
* 108: with no hit the gated registers load their own values, so an
  always-on gate changes power alone.

All five together, applied to every tile and entry in a scratch copy of the
RTL, passed all eleven bench runs. This agrees with the reasoning above but
is not a proof, and the sign-off command reported that the design is too
large for its own equivalence test of mutants.

Gate-Level Runs
===============

With the sharper check in the bench (commit b128f94), ``signoff run
--only gatesim`` passed 22 of 22 items at both levels: every bench run on
the synthesized and the final netlist, from three random starts and from
all ones.

Survivor 105
============

Mutant 105 of the control draw takes the reset away from ``credit_return``
in the partial port of ``u_tile_2``, so that the register loads
``partial_credit`` at every edge. With ``test_mode`` at 1, ``rst_n`` acts
straight from the pin, and a tester resets the block over one rising edge
of ``clk`` (Oolong-PIE Interface, section 5.3). On that edge the register
takes the credit that the reduction returns, while the reduction's partial
FIFOs are emptied. The tile then holds 5 credits for a FIFO of 4 entries,
and overwrites a partial that has not been read as soon as the reduction
falls behind. This replaces the answer above, which left the case open.

The ``reset_clk`` run now applies such a reset in mid-pass, on the atoms
and tables kept over its other resets. It holds the east port for 20
cycles and frees it, so that the partial FIFOs are full and being emptied,
and lets ``rst_n`` fall two edges after the third result that follows. It
checks the ports before, at and after the reset edge, and ``load_ready``
over the four edges in which ``test_mode`` returns to 0. It then reads ``RUN``,
``STATUS``, ``PASS_DONE``, ``LOAD_PTR`` and ``CUTOFF_SQ``, makes 96 loads,
writes ``CLEAR`` and runs the pass again with the east port held for 60
cycles, comparing every result and the 1,024 force-sum words with the case.

The mutant was applied by hand to two scratch copies of the RTL: one with
the reset taken away in every tile, and one with it taken away in
``u_tile_2`` alone, through a parameter that the copy adds to
``pie_window`` and ``pie_tile`` and sets on ``u_tile_2``. The sign-off
simulates its mutants without the RTL's assertions, so these runs were
made with the simulator's ``+verilator+noassert``. The results are listed
below.

==============  ==============  ==================================================
RTL             Bench           Result
==============  ==============  ==================================================
unchanged       previous, new   every run passes
105, tile 2     previous        every run passes
105, tile 2     new             ``reset_clk`` fails with 14 failures, the other
                                ten runs pass
105, all tiles  new             ``reset_clk`` fails with 36 failures
==============  ==============  ==================================================

The first failing lines of the two failing runs, tile 2 first, were:

.. code-block:: text

   BENCH FAIL reset_clk case cluster at 4272.755 ns: east: result 20 (index 02be0) seen 02be0fffd89c9fffe427ffff8e524 expected 02be0fffe27cdfffeb0d9fff99a51
   BENCH FAIL reset_clk case cluster at 4207.307 ns: east: result 2 (index 11936) seen 11936000028410000302dffffebd2 expected 11936fffec4bb00006e4efffe966a

With assertions on, the window's own ``credits_in_range`` assertion stops
both copies at 3,707 ns, the edge after the reset.

Each port check of the new episode was also made to fail once, on a
scratch copy of the RTL or the bench with one fault switched on by a
plusarg, as listed below.

===============================================  ==============================================
Fault                                            Failing check
===============================================  ==============================================
synchronizer bypass ignores ``test_mode``        ``load_ready`` not 1 at edges 1 and 2
``load_ready`` set by the reset                  ports not quiet after the reset edge
``force_out_valid`` kept over the reset          ports not quiet after the reset edge
``force_out_valid`` gated by the reset           ports changed before the reset edge
``test_mode`` back at 0 after the first edge     ``load_ready`` not 1 at edge 2
===============================================  ==============================================

``signoff run signoff/oolong_pie.toml --only mutants -j 3`` on the new
bench then caught 27 of the 30 mutants drawn from all logic (90%) and 19
of the 20 drawn from control logic (95%), against 27 and 18 before. Its
run of mutant 105 failed in ``reset_clk`` with the same first line as the
hand-made copy of ``u_tile_2``. Survivors 18, 22, 28 and 108 remain, with
the answers given above.

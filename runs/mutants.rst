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
105, ctrl   ``credit_return`` reset of ``u_tile_2``      equivalent in ``func``
            never applied                                mode, open in ``shift``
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

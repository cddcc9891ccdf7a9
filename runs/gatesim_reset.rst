.. ============================================================================
.. gatesim_reset.rst : random-start runs and the bench's power-on reset
.. ============================================================================

==============================
Random-Start Runs and Reset
==============================

Failure
=======

The tile's whole run tile-2 failed all 22 gate-level items. From random
start seed 2 and from all ones, a check of the RTL around the tile fired at
the first ``clk`` edge, before any reset had reached its registers.

.. code-block:: text

   [0] %Error: pie_filter.sv:349: Assertion failed in
       oolong_pie_tb.dut.u_tile_0.u_filter.far_free_in_range: 'assert' failed.

Cause
=====

The bench declared ``rst_n`` and ``cfg_rst_n`` low from time 0. A variable
that starts low makes no falling edge, so the two reset synchronizers, which
reset on the falling edge of their input, kept their start state until the
first ``clk`` edge. Where that state read as released, every check of the
RTL was armed at that edge and judged registers in their start state. The
design behaves as intended: the synchronizers' flops are cleared as soon as
their reset pin is low. The synthesized netlist failed alike.

A first fix that armed each RTL check after a seen reset was withdrawn
before it was committed: it needed code that only simulation reads, which
the sign-off design check rejects outside assertions (``rtl/tool_switches``,
12 places).

Fix
===

The bench now starts both resets high and drives them low at 0.1 ns, ahead
of the first edge of either clock (commit cd2e4f5). The RTL is unchanged.

Runs
====

The top bench was built in Verilator with assertions on, as the sign-off
command builds it, and run with ``+test=workload`` from Verilator's random
start.

=====================  ================  ================
Start                  Bench before      Bench after
=====================  ================  ================
random, seed 1         BENCH PASS        BENCH PASS
random, seed 2         assertion fired   BENCH PASS
random, seed 3         BENCH PASS        BENCH PASS
all ones               assertion fired   BENCH PASS
=====================  ================  ================

The whole tile run tile-3 then ran every bench run from three random starts
and from all ones on the synthesized and the final netlist.

.. ============================================================================
.. bench_time.rst : running time of the top bench's eleven runs
.. ============================================================================

===================
Bench Running Time
===================

1 Failing Figure
================

The sign-off's bench check wants the eleven runs of the top bench under
40 s together, because the gate-level runs and the mutants repeat them many
times. In run tile-3 they took 40.1 s, on a machine that also ran the top's
timing (Sign-off Runs, section 4).

The time of a run is the number of ``clk`` cycles it simulates times the
cost of a cycle. Both were measured on the previous bench, which is
unchanged since commit 9fa9c3e.

* Cycles. Every run spent about 40 ``clk`` cycles on each register access,
  and its first 51 writes took 2,020 cycles, a third of the ``workload``
  run. ``CLEAR`` was written first and held the next write for its 259
  cycles. The ``registers`` run wrote all 51 registers of its first set
  twice, and ``reset_clk`` loaded the 1,024 stored atoms and wrote the 51
  registers a second time for a last run whose checks repeated its first.
  ``reset_clk`` also waited 500 idle cycles in three places.
* Cost of a cycle. The check that no ready follows its valid inverted both
  input valids 0.2 ns after every edge and put them back 10 ps later. Each
  of these two extra time steps makes the simulator evaluate the design
  again. On 3 us of the ``workload`` run, a build of the bench without the
  check took 1.66 s against 2.59 s, so the check cost about a third of
  every run.

The ``workload`` run is split into its phases in the table below, in
``clk`` cycles.

==================================  ======  =====  =================================
Phase                               Before  After  Change
==================================  ======  =====  =================================
Reset, reset-value reads, end       261     243    reads of 35 cycles instead of 40
``CLEAR`` and ``LOAD_RESTART``      299     71     the clear runs during reads
51 register writes of the case      2,020   1,795  as above
Reads of ``LOAD_PTR`` and ``RUN``   79      71
``START``, held behind the clear    40      189
Run, with ``STATUS`` polled         2,297   2,323  measured window 2,088 in both
Reads after the run                 119     106
``UNLOAD`` and 1,024 words          1,092   1,088
Total                               6,207   5,886
==================================  ======  =====  =================================

2 Cuts
======

Every check and every case of the bench were kept. The cuts are listed
below, with the reason that no check needs what was removed.

======================  ================================================================
Cut                     Why no check needs it
======================  ================================================================
Ready check on the      The router and the loader now drive both valids inverted from
clock's own edges       the rising edge, and the probe puts them right at the falling
                        edge and compares the readies sampled there with those at the
                        next rising edge. The check still covers every cycle after
                        reset, and the registers still see only the right valids. It
                        failed on scratch copies of the RTL whose ``atom_in_ready`` or
                        ``load_ready`` follows its valid.
Next request on the     The host raises a request at the ``cfg_clk`` edge at which it
same ``cfg_clk`` edge   saw ``reg_ack`` fall, instead of one edge later, which the
                        four-phase handshake allows. An access after a reset, or after
                        any wait, still starts at the next edge, so the accesses in the
                        first cycle after a release are those of before. An access
                        takes 35 cycles instead of 40.
``CLEAR`` after the     The force-sum memory is still cleared before every ``START``,
case's writes           which is held until the clear has ended (Oolong-PIE Interface,
                        section 6). The clear now runs while the reads of ``LOAD_PTR``
                        and ``RUN`` go on.
``registers``: one      The checks of field masks, unlisted addresses and command rules
write of the first set  now come before the case's writes, which are made once. The
                        read-back of every register that follows still reads the
                        case's values.
``reset_clk``: idle     Three waits of 200, 150 and 150 cycles came before reads of
waits                   ``STATUS``. A run, clear or unload that the reset failed to stop,
                        or an access performed again after it, is still active when
                        ``STATUS`` is read, and shows at the ports within a few cycles,
                        where the monitors fail it. Before the first of them, about
                        210 cycles of reads after the release were already watched.
``reset_clk``: last     The run on the atoms and tables kept over the resets is now cut
run and reload          by the test-mode reset (Surviving Mutants, Survivor 105), and
                        is run again in full on the same kept state after a ``CLEAR``,
                        with every result and force-sum word compared. The reload wrote
                        each stored atom with the record that it already held, so the
                        run after it could not tell a load that wrote nothing. Loads
                        after a reset, and ``LOAD_PTR`` after them, are kept in 96
                        loads after the test-mode reset.
======================  ================================================================

The last part of ``reset_clk``, from the registers written again to the
end, took 5,669 cycles before and takes 2,990 now, with the test-mode reset
in it.

3 Results
=========

Each run was started as the sign-off starts it, with the sign-off's own
build of the bench and the same build of the previous bench, both from the
same RTL, alone on core 11 while the machine had no other work (load
average about 1). Each figure is the shorter of two runs. Machines of the
same kind differ from day to day, so only figures taken together compare:
the previous bench took 48.1 s here against 32.3 s on an idle core in the
time of run tile-3.

================  =========  ========  ========  ========
Run               Cycles     Cycles    Seconds   Seconds
                  before     after     before    after
================  =========  ========  ========  ========
workload          6,207      5,886     3.38      1.94
backpressure      8,896      8,650     4.99      3.16
registers         13,165     10,269    8.03      3.69
reset_clk         10,251     6,700     5.33      2.17
reset_cfg         7,616      7,277     4.20      2.61
cluster           4,782      4,478     2.48      1.76
sorted            5,732      5,323     3.19      1.91
back_to_back      6,524      6,168     3.79      2.21
sweeps            8,500      8,122     4.70      3.12
edges             4,465      4,056     2.81      1.40
faces             9,099      8,456     5.22      2.90
All runs          85,237     75,385    48.1      26.9
================  =========  ========  ========  ========

Cycles fell by 12% and time by 44%. With the bench's own build
(``make -f tb/bench.mk bench``), the same runs interleaved three times on
core 11 while two layout flows ran on the other cores took 60.3 s before
and 39.7 s after, the shortest of three each.

``signoff run signoff/oolong_pie.toml --only bench -j 2`` on the new bench,
pinned to two cores while the layout flows ran, gave the lines below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 278 s
   figures: bench_atoms_per_cycle=0.9808 bench_interactions_per_cycle=7.8161 bench_cycles=2088 bench_sorted_atoms_per_cycle=0.6333

Its ``rtl_simulation_s`` was 29.4 s. ``--only coverage`` in the same way
passed with 859 of 859 lines and 274 of 274 branches, against 100% and
99.6% in run top-5. ``--only gatesim -j 3`` passed 22 of 22 items in
728 s, every run on both netlists from three random starts and from all
ones, and ``--only mutants -j 3`` caught 27 of 30 and 19 of 20 in 1,372 s
(Surviving Mutants, Survivor 105).

4 Figures
=========

The ``FIGURE`` lines of the previous and the new bench are listed below.

================================  ========  ========
Figure                            Before    After
================================  ========  ========
``atoms_per_cycle``               0.9808    0.9808
``interactions_per_cycle``        7.8161    7.8161
``cycles``                        2088      2088
``sorted_atoms_per_cycle``        0.6432    0.6333
================================  ========  ========

The measured window is unchanged: from the first to the last record
accepted in the run. The sorted figure moved because the crossbar's rotating
pointer advances every cycle from reset, so the cycle at which a run starts
decides which leg each request takes. ``START`` was acknowledged at cycle
2,699 before and 2,369 after. A scratch copy of the new bench that delays
``START`` to cycle 2,699 printed 0.6432 again. With ``START`` moved over
eight ``cfg_clk`` cycles after the clear, the sorted figure ranged from
0.6360 to 0.6424 and the workload window from 2,088 to 2,094 cycles, or
0.978 to 0.981 atoms per cycle against the goal of 0.95. The workload
figures came out the same at the new start because of the phase that it
happens to have.

5 Sign-off Figures
=================

The sign-off command measures ``rtl_simulation_s`` while its other jobs load
the machine. In the closing run (Sign-off Runs, section 7) it read 37.7 s at
the tile, with 14 jobs, against the bar of 40 s. In the release run
(section 8) it read 22.7 s at the tile and 25.3 s at the top, also with 14
jobs, which meets the aim of 32 s. The two runs loaded the machine
differently at the time of the bench, so the spread between them is the
machine's and not the bench's.

6 Not Done
==========

* ``reset_cfg`` keeps its idle windows of 200, 150 and 150 cycles. They
  decide whether an ``UNLOAD`` took effect and watch for one performed
  twice, and were not shortened.
* The throughput figures depend on the phase of the crossbar pointer at
  ``START``, so a change that moves the start of the measured run by a few
  cycles moves them within the spread given in section 4.

.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

=============================
Oolong-PIE Design Review
=============================

1 Scope
=======

The plan was reviewed before design work from the requirements and the
plan alone. Each finding below is a concrete case that broke
the plan as first written. The plan was changed for each, and each has a
test or a run that covers it. A second reading of the plan gave the cases
S1 to S3, which were added to the specification and the testbench.

Bench runs are named by their ``+test`` argument. Status figures come from
the runs listed in runs/README.rst.

2 Findings
==========

The findings are listed below with their severity, the change made and the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flow control counted atoms while the queues fill by pairs. Eight atoms
       in flight that each keep four far pairs bring 32 pairs into a queue
       with 8 free entries, pairs are lost and the window never drains.
     - high
     - 12-entry input FIFO in each tile with ``broadcast_stop`` raised from
       its fill level. The filter takes an atom only while both pair
       queues have four free entries.
     - ``cluster`` run: one tile keeps all four pairs far, then near, for at
       least 64 atoms in a row, every force checked. Queue overflow
       assertions in the tile.
   * - R2
     - A window of about 20 atoms is shorter than the near round trip of
       about 30 cycles, which limits the block to 0.4 to 0.6 atoms a cycle.
     - high
     - 40-entry window, accumulation re-estimated.
     - ``workload`` run, ``atoms_per_cycle`` against the specification's
       0.95.
   * - R3
     - Back-to-back passes shared one bank of stored-atom sums, so late near
       results of pass n were subtracted into the reloaded slots of pass
       n+1. Loading 32 stored atoms also takes at least 32 cycles.
     - high
     - Two banks chosen by pass parity, slots reloaded behind the last atom
       of a pass, gap of at most 40 cycles, reference passes of 1,024 atoms.
     - ``back_to_back`` run, every stored-atom sum checked in the force-sum
       memory. ``workload`` figure.
   * - R4
     - A table write reached column 0 three cycles before column 3, so near
       pairs of one streamed atom used different coefficients. A box change
       after loading made two nodes drop the same pair.
     - high
     - Table, radius and box writes are held until no run is active, and
       ``reg_ack`` waits with them.
     - ``registers`` run: writes issued in mid-pass, the pass checked
       against the old values and the next against the new.
   * - R5
     - A register access across a reset of one domain could run zero, one
       or two times, depending on where the acknowledge was lost.
     - medium
     - The ``cfg_clk`` side decides the outcome of a reset of ``clk``: an
       access whose ``reg_ack`` has risen by the edge that takes the reset
       is acknowledged, and any other is performed exactly once after the
       release. A write that the tiles keep is acknowledged only once every
       tile holds it, by a wait that ends with its own request. An access
       that overlaps ``cfg_rst_n`` may have taken effect, as the interface
       states.
     - ``reset_clk`` and ``reset_cfg`` runs, each reset alone in mid-traffic
       and mid-access, with an access in the first cycle after release.
       ``reset_clk`` checks the pending outcome of a ``RUN`` write, a read,
       a ``CLEAR``, an ``UNLOAD`` and a ``CUTOFF_SQ`` write, the
       acknowledged outcome of a ``RUN`` write, a ``START`` and a
       ``CUTOFF_SQ`` write, each at the registers and, for the commands and
       the kept setting, in the unloaded sums or the next run's results.
       ``reset_cfg`` gives up a held kept write at the end of a clear and
       writes another. Every run fails a kept write acknowledged fewer than
       5 ``cfg_clk`` cycles after ``reg_req``.
   * - R6
     - Popping all eight tiles at once is a loop across 320 um of spine in
       one cycle. Registered, it releases one atom every two cycles.
     - medium
     - 4-entry FIFO per tile at the reduction, with credits on
       ``partial_credit``.
     - ``workload`` figure. ``backpressure`` run with ``force_out_ready``
       held low and toggling.
   * - R7
     - Stored atoms adjacent in a sorted memory landed in one tile, so one
       tile kept four pairs while the others kept none.
     - medium
     - Stored atom ``32b + j`` goes to tile ``j mod 8``.
     - ``sorted`` run, which prints its throughput.
   * - R8
     - A group of four SRAMs draws 32 mW over about 90 by 84 um, about
       4.2 W/mm2, which scales to about 3.4% of drop against a 2.4% share.
     - high
     - 3% split as 0.5% in the tile and 2.5% at the top, bump sources
       shaped as 16 um pads, full-width M8 and M9 straps over each group,
       groups split into pairs if they still read over.
     - IR on the first top floorplan with 8 mW per SRAM, then the sign-off
       IR check at both levels.
   * - R9
     - The tile's registers alone came to about 6,600 flops, so the planned
       cell area and chain count could not hold the tile.
     - medium
     - Tile outline, die, leg length and clock trunk re-derived from the
       first synthesis. 8 scan chains per tile.
     - First synthesis cell count (runs/). Floorplan check of utilization
       and aspect ratio.
   * - R10
     - The kit's SRAM model ORs each write into the old word, so a clear
       does nothing and every sum write-back is wrong in simulation.
     - medium
     - The project's own model with true writes, used in every simulation
       and named as the macro's model in sign-off.
     - ``sweeps`` run: clear, two runs, unload of every sum.
   * - R11
     - With ``scan_en`` held at 1 in the flow, the ICG passes no clock edge
       in the timer, so gated flops go untimed and unrepaired in shift.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The
       sign-off SDCs set them by case analysis.
     - Sign-off timing in the ``shift`` mode at both levels.
   * - R12
     - With a periodic frame, atoms at both ends of the coordinate range are
       neighbours, but the box distances do not wrap and both nodes drop
       the pair.
     - medium
     - Coordinates are in the node's local frame and never wrap.
     - Model tests of neighbouring nodes. ``edges`` run with atoms on each
       box face and at both ends of the range.
   * - S1
     - With ``force_out_ready`` held low near the end of a pass, pass n's sums
       wait in their bank while a short pass n+1 and the start of pass n+2
       fit in the window. Pass n+2 then subtracts into the same bank.
     - high
     - The filter holds the first atom of a pass until the bank of the same
       parity has been sent and cleared.
     - ``back_to_back`` run with a 10-atom pass, and ``backpressure``.
   * - S2
     - Port delays had no clock reference. Counted from the ``clk`` pin, the
       east outputs miss by about 90 ps, and a chip that clocks the
       neighbour at pin time fails in silicon.
     - medium
     - External delays count from the mean clock arrival at the block's
       port registers (``at_mean_arrival``). The interface states it and the
       timing views carry the latency for chip integration.
     - Sign-off ``sdc`` and ``clocks`` checks at both levels.
   * - S3
     - Unload, clear and load were not ordered against a running pass, so an
       unload could read sums before the run had added them.
     - medium
     - Every register write is held until no run, clear or unload is
       active, and ``load_ready`` is 0 during a run.
     - ``registers`` run: UNLOAD, CLEAR and START written during a run.

3 Release 1.1
=============

The change of release 1.1 (Oolong-PIE Block Specification, section 11) was
reviewed against the routed 1.0 top before the ECO was made. Its findings
are listed below in the same form. The model tests of E5 have been run and
pass. The bench items and the runs of the ECO'd top belong to the sign-off
of release 1.1 and had not been run when these rows were written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clock gate hung on a spine leaf adds its delay to the new flops.
       Release 1.0 closed at 525.9 ps insertion and 60.2 ps skew over all
       flops, and the gated flops would sit near 580 to 606 ps, past the
       skew limit of 100 ps and, at the top of that range, the insertion
       limit of 595 ps.
     - high
     - New flops clocked ungated from the spine tree, on leaf buffers of
       their own that hang on the branch of the nearest leaf, since loading
       that leaf itself broke the clock slew limit. Setup and hold repaired
       on the new paths on parasitics extracted from the routed layout.
     - Clock tree check over all flops of both levels. Sign-off timing of
       the ECO'd top at SS and FF.
   * - E2
     - The sign-off comparison with the frozen 1.0 layout fails its
       placement and clock_tree items, because the ECO removes dead gates
       and adds flops.
     - high
     - The except list of the frozen table names each removed gate, the
       added clock sinks and their leaf buffers, with the reason.
     - Sign-off frozen items of the ECO'd top.
   * - E3
     - A reset over one edge in test mode clears the accumulator, but an
       unreset population-count register adds its old value at the next
       edge, so ``NEAR_COUNT`` reads non-zero after the reset.
     - high
     - Both registers of the count are reset.
     - ``reset_clk`` run: ``NEAR_COUNT`` read straight after the one-edge
       reset and after an ordinary reset.
   * - E4
     - Appending the new flops to one chain unbalances the top's ``clk``
       chains of 1,503 and 1,502 flops, whose lengths may spread by at most
       16 flops.
     - medium
     - New flops split over the chains within 8 flops of the shortest,
       each into the one nearest to it.
     - Floorplan and scan check, and the scan shift check with the new
       lengths.
   * - E5
     - A 24-bit count wraps within a run. At 2 near pairs an atom, 255
       passes of 33,000 records give 16,830,000 pairs, past 2^24.
     - medium
     - 32-bit count, modulo 2^32 as the force sums.
     - Model test of the wrap past 2^32. Every bench case compares
       ``NEAR_COUNT`` after its runs with the model's near pairs.

Two lesser points are stated in the interface specification (Oolong-PIE
Interface, section 4.3). The request flag of a center register is its
valid and the request kind together, so a response is never counted, and
a count that took responses too would fail the bench comparison of E5. A
``START`` with a pass count of 0 begins no run and leaves the count as it
was, which the model's tests show.

4 Release 1.2
=============

The power recovery of release 1.2 on a new base was read against the
requirements, the 1.1 RTL, flow, records and Liberty. The findings are
listed below with the change made and the test or run that answers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power figure averaged over the whole workload run counts reset, the
       1,024 loads, the register writes and the unload, which are more than
       half of it, so stopping idle clocks between passes would count as
       much as a saving in use.
     - high
     - Both levels measure power over the stream alone, from the clk edge
       that takes the first atom to the one that takes the last. The
       workload run prints them as ``stream_start_ns`` and
       ``stream_end_ns``, and the limits of both levels name the run and
       both figures. Release 1.1 is measured again on that window.
     - Sign-off power check of 1.1 and 1.2 at both levels on the window,
       and the same analysis on the cluster run at its busiest tile
       (Release 1.2 Power Baseline and Release 1.2 Power Recovery).
   * - P2
     - A target on the top's whole power counts the SRAMs, whose Liberty
       charges every clock edge whatever the enable, so no lever moves their
       24.8 mW, and 10% on the tiles and the top's cells left the top short
       of a 10% total.
     - high
     - The targets are 10% on each level's own logic: the tile's power, and
       the top's power less its macros. A saving from a gated SRAM clock
       rests on the SRAM model and is reported apart as an estimate.
     - Power goals of both sign-off configurations and the split in the
       power record.
   * - P3
     - The tile's outline came from its cell area at 58% in placement
       steps, so spare cells or RTL growth of under 1% move the tile by a
       width step, and the top, built from the tile's size, past its die
       area goal.
     - high
     - Both floorplans take release 1.1's die and core as fixed values. The
       tile's floorplan stops when the cells fill the core more than 1.5
       points from 58%, and the top's when the tiles and spine no longer
       fill its die as before. Spare cells are about 0.5% of the cells.
     - Floorplan and scan check (utilization, aspect, die) and the die-area
       goals of both levels.
   * - P4
     - Smaller clock trees and moved gates shift the mean clock arrival at
       the port registers that the chip is balanced to (515, 401 and 337 ps
       at SS, TT and FF), and sign-off judges port skew only about the
       block's own mean.
     - medium
     - The mean arrival stays within 5 ps of release 1.1's at each corner.
       The top's recovery stage chooses the share of its tree in LVT and
       the flavour of each trunk buffer together for the nearest mean,
       timed on OpenROAD's extraction with the kit's via resistances, which
       reads sign-off's figure; it reports a miss of more than 4 ps and
       keeps the nearest choice.
     - Clock arrival goals of the top's sign-off configuration at SS, TT
       and FF, which read the sign-off command's own figures, and the
       project's arrival check (``make check-arrival``), which read the
       first recording build at sign-off's 505.5, 392.5 and 328.1 ps and
       failed, caught the trunk planted in RVT, and read the rebuilt top
       of commit 6280622 at 513.1, 402.9 and 341.4 ps: within the windows,
       0.6 ps inside at FF (Sign-off Runs, section 12). The release run
       at commit 4db42a4 read the same figures in sign-off and in the
       check (section 13).
   * - P5
     - The levers first ranked (clock gating of tables, slots, window and
       pipelines, and SRAM enables) were already in 1.1, and leakage is a
       few tenths of a milliwatt a tile at TT.
     - medium
     - The clock trees and the top's buffers lead the levers, with a
       budget in milliwatts set from the analysis before any change.
     - The ranked causes and budget of the power record, and the figure
       after each lever.

Lesser points were taken in as well. The 1.1 patch flow, which breaks at the
merged head, is retired there. Recovery after route works to the flow's own
timing with margin, since sign-off reads about 11 ps more setup than flat
timing needs. A power-only enable may leave a mutant that the proof cannot
settle, and spare flops, if any, stay out of the scan chains.

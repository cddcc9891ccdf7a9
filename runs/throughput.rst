.. ============================================================================
.. throughput.rst : reference workload throughput
.. ============================================================================

=====================
Workload Throughput
=====================

Failing figure
==============

The first integrated RTL ran the reference workload (``+test=workload``,
two passes of 1,024 streamed atoms) at 0.713 atoms and 5.68 interactions
per cycle, against the specification's 0.95 and 7.5. The bench's own lines
were:

.. code-block:: text

   FIGURE atoms_per_cycle 0.7133
   FIGURE interactions_per_cycle 5.6844

Diagnosis
=========

The top was not the limit: its index FIFO peaked at 35 of 64 entries and
the west buffer was never empty. The tiles held ``broadcast_stop`` high for
28% of the stream's cycles, because their filters stalled about 16% of the
time. The filter reserves four entries in each pair queue for every atom in
its stages, so 16-entry queues ran out of room during bursts of far pairs.
A second limit lay behind it: a credit returned on ``partial_credit`` was
spent only two cycles later, so 4 credits carried about 0.8 partials a cycle
round the five-cycle loop to the reduction.

Fix
===

The pair queues were deepened to 32 entries, and a returned credit is now
spent in the next cycle.

=========================  ==========  =========
Figure                     Before      After
=========================  ==========  =========
atoms_per_cycle            0.713       0.981
interactions_per_cycle     5.68        7.82
sorted_atoms_per_cycle     0.568       0.643
=========================  ==========  =========

The after figures are from the sign-off bench check at commit fca4299
(``signoff run signoff/oolong_pie.toml``, bench group).

Not checked
===========

The sorted stream has no limit. Its figure is low because one tile keeps
all four pairs for long runs, as the review's finding R7 expects.

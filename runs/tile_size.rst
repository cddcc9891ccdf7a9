.. ============================================================================
.. tile_size.rst : first syntheses and the narrow pipeline count
.. ============================================================================

===============================
Tile Size and Narrow Pipelines
===============================

Runs
====

The tile was synthesized with ``make synth-tile`` (ASAP7 SS, LVT and SLVT,
909 ps) at each RTL state below. The count of ``NARROW_PIPELINES`` = 2 came
from the same script on a copy of the RTL with the package parameter
changed, outside the repository.

=================================  ==========  =======  ============  ===========
RTL state                          Cells       Flops    Clock gates   Area (um2)
=================================  ==========  =======  ============  ===========
First elaboration                  72,181      15,945   175           10,983
Tile units complete, 1 narrow      62,448      18,557   247           10,694
Same, 2 narrow pipelines           74,493      20,074   265           12,640
Kernel scale registers, 1 narrow   61,941      18,508   249           10,648
=================================  ==========  =======  ============  ===========

Reading
=======

The tile is 2.4 times the planned 26,000 cells. The window alone holds
5,600 flops, because 40 entries of 96-bit partial forces need 3,840 bits of
storage before counts, banks and tags. The two pair queues add about 5,000
flops at 32 entries each, which the throughput needed (runs/throughput.rst).
The pair pipelines hold about 3,800 flops with their tables.

``NARROW_PIPELINES`` is set to 1, the value nearest the plan. A second
narrow pipeline adds 12,500 cells and only absorbs bursts, since the
reference workload keeps 0.75 far pairs per tile per cycle. The specification
now carries the measured figure. The tile stays within the sign-off size
bar of 1.5 times the locked 52,000 cells.

Not checked
===========

The narrow-pipeline count of 2 was synthesized only. It was not placed or
simulated with the top bench, although the tile's own development bench
runs both settings.

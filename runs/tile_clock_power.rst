.. ============================================================================
.. tile_clock_power.rst : tile clock tree sized for power
.. ============================================================================

Tile clock tree as a power lever
================================

1. Design
---------

The tile ``pie_tile`` has 18,508 scan flops behind 249 clock gates
(ICGx4_ASAP7_75t_SL after the swap), and 18,201 of the flops are gated. Half
the gates sit within 2 um of the middle of their registers and nine in ten
within 11 um, so each branch already starts where its flops are. The tree is
built at SS and FF and must keep the clock-pin slew at TT at most 60 ps once
routed. Its latest insertion is part of the tile's timing view, to which the
top's tree is balanced.

Every run below starts from the same placed database of the new base
(SHA-256 ``b5c83376...``) and uses the flow's own tree, global route,
detailed route and final scripts. The trials ran a copy of the tree script
that adds a census of the tree before and after repair. Power is read at TT
with the clock at two transitions a cycle and the data at the default
activity of 0.1. The "ungated" figures set every data net still, so that
every gate passes the clock and the register group holds the flops' clock
pins alone.

2. Cause
--------

Today's tree uses only BUFx12f and BUFx12, so every leaf, however small, has
an x12 driver. The leaves reach 29 ps at TT once routed, half the limit, and
the tree's buffers and gates draw 7.88 mW at TT (present tree, final stage).
Of this, 3.54 mW is the buffers' internal power, which follows their size,
and 3.74 mW is the switching of their nets, flop clock pins and buffer
inputs included. The gates draw 0.50 mW and all leakage is 0.11 mW. The
register clock pins draw 23.5 mW ungated, as much as the tree itself, and
move by less than 0.1 mW in any trial below, so the lever is the tree's
cells.

Larger leaves alone (trial v1, BUFx12 sizes, 40 registers and 70 um, aimed
at 45 ps) took the tree to 6.99 mW. Smaller leaf drivers took it much lower,
and the tree then chose x4 and x6 drivers for most leaves. LVT buffers drew
the same or slightly less but put the latest register 13 to 20 ps later than
today's at SS (trials v3, v4, v6, v8). That moves the tile's timing view, so
they were left out.

3. Change
---------

The tree may use BUFx8, BUFx6f and BUFx4f (all SLVT) beside BUFx12f and
BUFx12. Leaves aim at 45 ps at SS (``-max_slew``) and hold at most 40
registers within 70 um (``-sink_clustering_size``,
``-sink_clustering_max_diameter``). The root cell, the clock gates, the skew
limit of 30 ps and the non-default rule on the root stay. The exact changes
to the setup and tree scripts are in the accompanying diff. The tree script
with the diff applied gave the same tree and the same tree-stage report as
trial v7.

4. Results
----------

The present tree and the new one compare as follows at the tree stage, after
repair, on placement estimates (trials v0 and v7). Insertion is given with
the SDC's derates and without them. The builder's skew is the figure that
``clock_tree_synthesis`` reports for its own tree, without derates or
routing.

=====================================  ===============  ===============
Figure at the tree stage               Present (v0)     New (v7)
=====================================  ===============  ===============
Insertion at SS, derated               199.4-251.9 ps   194.7-252.2 ps
Insertion at FF, derated               132.5-169.8 ps   123.7-165.5 ps
Insertion at SS, no derates            209.9-239.9 ps   205.0-240.2 ps
Insertion at FF, no derates            139.5-161.7 ps   130.2-157.6 ps
Skew at SS / FF, no derates            30.1 / 22.2 ps   35.2 / 27.5 ps
Builder's skew                         16.1 ps          25.0 ps
Clock-pin slew at TT, worst / median   32.9 / 16.8 ps   38.8 / 25.0 ps
Tree and gates at TT                   7.877 mW         5.820 mW
Setup WNS at SS, hold WNS at FF        18.3, 6.4 ps     20.1, 6.5 ps
Nets driving 1 to 7 sinks              120              114
Nets driving 8 to 15 sinks             634              615
Nets driving 16 to 23 sinks            302              392
Nets driving 24 to 31 sinks            116              103
Nets driving 32 to 47 sinks            64               39
=====================================  ===============  ===============

A sink here is a register or a clock gate, and nets that drive only buffers
are left out. The leaves stay near 15 registers on average, so the saving
comes from the size of their drivers rather than from fewer leaves.

The next table compares the trees after the final stage. The present
tree's routed figures come from the flow's own build of the same placed database
(eight threads); the new tree's come from trial v7, and trial v2 (the same
leaves without BUFx4f) was taken along, both through the same four scripts
on four threads. Insertion and skew without derates are read from the final
SPEF with the derates removed. The figures with derates are those of the
stage's clock report.

=====================================  ==============  ==============  ==============
Figure                                 Present tree    New tree (v7)   Trial v2
=====================================  ==============  ==============  ==============
Clock buffers                          1,551           1,453           1,214
  BUFx12f / BUFx12                     1,439 / 112     235 / 29        321 / 75
  BUFx8 / BUFx6f / BUFx4f              0               66 / 477 / 646  255 / 563 / 0
Leaf buffers, levels (tree stage)      1,194, 7 to 9   1,220, 6 to 7   977, 6 to 8
Clock-pin slew at TT, worst            28.8 ps         40.8 ps         40.0 ps
Clock-pin slew at TT, 99th percentile  25.9 ps         33.9 ps         35.9 ps
Insertion at SS, no derates            196.5-233.1 ps  185.2-232.9 ps  180.9-230.1 ps
Skew at SS, no derates                 36.6 ps         47.6 ps         49.2 ps
Insertion at SS, derated               186.6-244.7 ps  176.0-244.5 ps  171.8-241.6 ps
Skew at SS, derated                    58.1 ps         68.5 ps         69.7 ps
Insertion at FF, no derates            130.6-156.8 ps  118.3-153.5 ps  116.4-150.8 ps
Setup WNS at SS                        9.3 ps          12.6 ps         6.2 ps
Hold WNS at FF                         7.6 ps          6.6 ps          7.5 ps
Tree and gates at TT                   7.884 mW        5.789 mW        6.150 mW
  internal                             3.898 mW        2.147 mW        2.381 mW
  switching                            3.872 mW        3.580 mW        3.704 mW
  leakage                              0.115 mW        0.062 mW        0.066 mW
Tree and gates at TT, ungated          27.56 mW        19.75 mW        20.82 mW
Register clock pins at TT, ungated     23.51 mW        23.50 mW        23.63 mW
=====================================  ==============  ==============  ==============

The tree's own power falls by 2.10 mW (27%) at the default activity and by
7.8 mW (28%) ungated. Setup at SS and hold at FF both meet, and hold keeps
the repair margin of 6 ps. Detailed routing of v7 ended its first pass with
no markers.

The trials at the tree stage are listed below. Each was built, repaired and
read at TT on placement estimates. Latency is the latest register at SS with
derates (present tree 251.9 ps).

=====  ==================================  =======  ========  =======  =======
Trial  Settings beside today's             Buffers  Latest    Slew TT  Tree TT
                                                    SS (ps)   (ps)     (mW)
=====  ==================================  =======  ========  =======  =======
v0     none (present tree)                 1,551    251.9     32.9     7.877
v1     40 regs, 70 um, 45 ps               1,111    248.1     39.2     6.988
v2     v1 with BUFx8, BUFx6f               1,214    246.7     39.6     6.043
v3     v2, LVT below the root              1,214    271.8     38.7     5.885
v4     v1 with BUFx8 LVT leaves            1,432    267.3     35.9     5.934
v5     v2 at 56 regs, 80 um, 52 ps         1,093    240.4     46.3     5.811
v6     v2 with BUFx8, BUFx6f LVT           1,190    265.4     39.5     6.051
v7     v2 with BUFx4f                      1,453    252.2     38.8     5.820
v8     v5 with BUFx8, BUFx6f LVT           1,131    268.7     46.4     5.635
v9     v8 at 64 regs, 90 um, 56 ps         1,124    269.8     49.4     5.868
v10    v7 at 45 um                         1,552    258.4     37.3     6.087
v11    v7 with repair_clock_tree           1,453    255.4     38.6     5.958
=====  ==================================  =======  ========  =======  =======

Trial v7 is the only one that cuts the tree's power by more than a quarter
while keeping the latest insertion within 1 ps of today's, so it was taken
through routing.

5. Not met and not checked
--------------------------

- Skew at SS grows from 36.6 to 47.6 ps without derates after routing,
  beyond the 30 to 40 ps that the tile should keep. The latest register
  holds, and the earliest comes 11 ps sooner (``u_leg_port.in_word[106]``).
  Hold at FF is 1 ps lower. At the tree stage the growth was only 5 ps (30.1
  to 35.2 ps). Trial v2, without BUFx4f, grew the same way (49.2 ps), so the
  growth follows the larger leaves and not the x4 cells. Neither leaves of
  45 um (v10) nor repair_clock_tree (v11) narrowed the skew at the tree
  stage, and neither was routed.
- The power of the reference workload was not run, so the saving on the
  tile's 10.71 mW is an estimate. Scaling release 1.1's clock power of 2.91
  mW by the 27% measured here gives about 0.77 mW, or 7% of the tile. The
  tree alone therefore does not reach the 10% that release 1.2 needs.
- The present tree's routed figures come from the flow's own build at eight
  threads and were not repeated on four threads. Its tree stage was repeated
  (v0) and matched that build exactly.
- Trial v5 was stopped in detailed routing, which still held 251 markers
  after 12 minutes.
- The tile's timing views, the top's tree and hold at the top in flat timing
  were not rebuilt or checked, and no sign-off run was made.
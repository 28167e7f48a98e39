=================================================
Run 06: kit DRC at the fakerams and the IR drop
=================================================

1 Kit DRC at the fakeram pins
=============================

The whole runs of run 05 stopped the tile at 288 M4.S.2 markers and the
cluster at 912, all at the fakerams' pin edge. The GDS merge drew each fakeram
from its LEF, since the kit has no layout for it, and the LEF's M4 supply
bars end 48 nm from the macro's own 24 nm signal pins. The markers were
therefore between two shapes of one macro's abstract, not in the design's
metal.

The merge now clears the fakeram cells and keeps them as empty instances,
which the sign-off command takes as the kit's black boxes. It draws their
pins itself and still checks the design's metal against them. A
``--only drc,lvs`` run on the tile of commit 55daba2, streamed again, gave
the following.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 434 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeram_256x64
   FAIL  drc          3 of 4 items passed, 2212 s
           fail pending/*: nothing fails under the pending row tile:drc: remove the row
           note: the deck ran on 92 of the die's 460 windows; --seed draws others
           note: 48440 markers lie in 12 rules that stock blocks break too, and are not judged

The only failing item was the pending row itself, so the row was removed.
The deck ran on a fifth of the die's windows, as the command does for a die
of this size, so the statement covers those windows.

========================== ========== ==========
Tile, kit DRC              Before     After
========================== ========== ==========
M4.S.2 markers             288        0
Rules beyond a stock block 1          0
LVS items                  7 of 7     7 of 7
========================== ========== ==========

The first cluster merge with empty fakerams stopped on a standard cell that
the tile's GDS had already filled. Whether a cell counted as filled depended
on the order in which the cells were listed, so the merge now takes a cell
as missing only while it is still empty.

2 Static drop in the tile
=========================

The drop of run 05 was 1.32% (9.24 mV) at the table macro of each lane, on
both rails. The analysis draws a macro's current at one node and ties it to
the middle of each of its supply pins, which for the table macro are eight
thin M4 bars (96 nm) across its 14.6 um width. The core grid's M5 columns,
4.32 um apart, crossed each bar 2.1 um either side of that point. The path of
least drop from the macro's node to the tile's M6 pins, split by layer with
``make ir-paths`` from the run's segment currents, gives the cause.

========== ========================= =========================
Level      Run 05 (mV)               M5 pair every 1.44 um (mV)
========== ========================= =========================
M4 bars    6.86                      4.49
M5         1.98                      0.64
V5         0.78                      1.28
V4         0.72                      0.17
Path sum   10.34 (reported 9.24)     6.59 (reported 5.46)
========== ========================= =========================

Each table macro now has its own grid of M5 straps, which replaces the core
columns above it and connects to the bars and to the M6 straps that cross
the macro. A first attempt with a VDD and VSS pair every 1.44 um cut the drop
to 0.78% on VDD and 0.71% on VSS (a ``--only ir`` run), still at the table
macros and still mostly in the bars. The straps were then drawn a pair every
0.72 um, so that every point of a bar lies within 0.36 um of a via of its
rail, and twice as many V5 vias join the straps to M6.

The whole run of the release build (runs/07) on that grid gave 0.593% on VDD
(4.15 mV) and 0.508% on VSS (3.55 mV), still over the 0.5%. The VDD worst
node moved to a clock leaf buffer (``clkbuf_leaf_90_clk``), whose current
reaches the M6 pins over the M1 and M2 rails and the M5 columns, 4.32 um
apart for each rail. There the least-drop path explains only a fifth of the
reported drop, since the current spreads over many paths. The VSS worst node
stayed at a table macro, 92% of the path's drop still in the bars.

A third attempt changed both: the core's M5 columns every 2.16 um in place of
4.32, which halves the rail length to the nearest column and doubles the
rail-to-M5 via stacks, and the table straps 0.216 um wide in place of 0.12,
the next width that the grid generator accepts. It was made after the
release build, as a tile layout and a ``--only ir`` run on it.

=================================== =========== =========== =======================
Tile grid                           VDD         VSS         Run
=================================== =========== =========== =======================
Run 05                              1.32%       1.32%       whole run
Table straps, a pair every 1.44 um  0.78%       0.71%       ``--only ir``
Table straps, a pair every 0.72 um  0.593%      0.508%      whole run, runs/07
Also M5 every 2.16 um, straps 0.216 0.321%      0.294%      ``--only ir``
=================================== =========== =========== =======================

The third attempt's worst node on both rails is a buffer of the SRAM clock at
the tile's north edge (``ram_clock_3_buffer_3``). Its layout closed at +12.7
ps of setup and +8.0 ps of hold in the flow's own final timing, with no
router marker. A second ``--only slack,clocks,drc,lvs`` run on the same
layout passed all four checks (setup +15.7 ps, hold +7.9 ps, no kit DRC
marker beyond a stock block's). Its other sign-off checks and the cluster
above it have not been run in a whole run.

3 Static drop in the cluster
============================

The spine's drop of run 05 was 6.57% on VDD and 6.84% on VSS, at the middle
of each tile, where the analysis ties each tile's 151 mW to the centre of
each of its 51 M6 strap pins. The path of least drop from the worst node,
split by layer, was the following.

========== ========= =====
Level      Drop (mV) Share
========== ========= =====
M8         24.13     55.9%
M6         15.92     36.9%
M9         1.90      4.4%
V6         1.02      2.4%
V7, V8     0.17      0.4%
M7         0.01      0.0%
Path sum   43.16
========== ========= =====

Two parts carry nearly all of it. A tile strap's current ran up to 5.4 um
along its 0.288 um M6 to the nearest M7 strap, and M8, 1.6 um wide with each
rail every 12.5 um, carried it some 40 um sideways to the M9 strap over the
nearest bump. Two changes follow from that. M7 over the tiles is drawn every
2.7 um in place of 10.8 um, since few cluster signals cross a tile on M7.
M8 and M9 carry power alone, and 2 um is the kit's widest strap on them
(M8.W.5 and M9.W.5), so the mesh puts each rail every 6.25 um at that width,
with 1.125 um between rails, above the 1 um that wide straps need. The bump
pattern is unchanged, and the pad of each bump now covers up to three straps
of its rail, which gives 234 feed points on VDD and 144 on VSS.

Each change was first judged by a cluster layout and a ``--only ir`` run in
a scratch build folder. Those runs found no whole run of a tile of the same
layout there, so the sign-off command drew no current for the tiles, and
their figures are the spine's own drop only. The commit that brought in the
two changes quotes them as the spine's drop, which they are not. The whole
run of the release build (runs/07) draws each tile's 151.2 mW from the tile's
own run.

==================================================== =========== =========== ===============================
Run                                                  VDD         VSS         Worst node
==================================================== =========== =========== ===============================
Run 05, with the tiles' current                      6.57%       6.84%       each tile's centre
M7 over the tiles every 2.7 um, tiles drawing none   1.12%       1.32%       clock buffers at the spine's root
Also M8 and M9 at 2 um, tiles drawing none           1.00%       1.07%       clock buffers at the spine's root
Both changes, with the tiles' current (runs/07)      2.16%         2.35%         each tile's centre
==================================================== =========== =========== ===============================

The worst node is again each tile's centre, now at 15.1 mV. Split along the
path of least drop from the release build's segment currents, M8 still
carries two thirds of it, and the tile's M6 a fifth.

========== ========= =====
Level      Drop (mV) Share
========== ========= =====
M8         7.76      68.0%
M6         2.59      22.7%
V6         0.92      8.1%
M7         0.06      0.6%
V7, V8, M9 0.07      0.6%
Path sum   11.41
========== ========= =====

The path explains three quarters of the reported 15.1 mV, since part of the
current takes other paths. The spine meets its 2.5% on both rails, and with
the tile's drop each rail stays under 3% (section 4).

A third change, a feed point every 2 um along each strap under a pad in
place of one at its centre, was written but not run, since the release build
already met the spine's 2.5%.

4 Whole runs
============

The release build (runs/07) gave the tile 0.593% on VDD and 0.508% on VSS,
and the spine 2.16% and 2.35%, each with the tiles drawing their own run's
151.2 mW. The rails add to 2.76% and 2.86%, under the 3% a rail, but the
tile is over its 0.5% share, so ``tile:ir``, the cluster's ``levels`` and the
IR split stay open in the release. The third tile grid of section 2 passes
the tile's share in a ``--only ir`` run and is taken up after the release.

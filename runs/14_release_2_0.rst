==============================
Run 14: first build of 2.0
==============================

1 What changed
==============

Release 2.0 builds both levels anew from the RTL, with ECO 1's APB slave in
the RTL and bench, the spare groups of the specification, section 8.3, and
the SRAM clock chain sizing of section 9.1. No ECO stage runs. The figures
below come from the build folder in which the flow changes were made, each
stage rebuilt by make from its inputs.

2 SRAM clock chains
===================

With the spread limit at 54 ps, as first planned, the routed repair stage
stopped before sizing: ``gen_lane[3].u_lane.u_ring0`` had no arrival that
met both bounds, since its launching registers arrive 23.4 ps before the
tile's latest flop (271.6 ps, a neuron register behind a clock gate). The
limit went to 56 ps, which leaves 4 ps of the tile's 60 ps.

Sized on the routed wires, all 12 chains outside their ranges came in within
one round, with no change to the shared root. After legalization and
rerouting, two chains moved out again, ``gen_lane[1].u_lane.u_table`` by
6.3 ps to a lead of 26.3 ps. A Vt trim could not reach that one, so the
stage sized it again and routed its nets again, after which one trim round
brought every lead into the band. The final stage's own check at SS gave
the following.

.. code-block:: text

    flops 14131, latest 271.5 ps; SRAM clock pins 16, earliest 215.9 ps
    spread 55.6 ps (at most 56.0)

Every SRAM leads its launching registers by 30.8 to 37.3 ps.

The table gives every SRAM's clock arrival and lead on its launching
registers at SS (ps), in release 1.3 and in release 2.0, and the chain of
2.0 from the root net to the SRAM. The first buffer of each chain is the
one that the stage keeps; ``_L``, ``_R`` and ``_SL`` are low, regular and
super-low Vt. The trim gave one buffer SLVT (lane 1 state).

====================== ========= ======== ========= ======== ============================================
SRAM                   1.3 clock 1.3 lead 2.0 clock 2.0 lead Chain of 2.0, root to SRAM
====================== ========= ======== ========= ======== ============================================
lane 0 ring0           212.0     34.0     219.3     31.7     BUFx4f_L BUFx12f_R BUFx8_L
lane 0 ring1           209.5     36.6     219.6     31.4     BUFx4f_L BUFx12f_L BUFx8_R
lane 0 state           215.2     36.7     225.3     32.4     BUFx12f_L BUFx8_L BUFx6f_L
lane 0 table           211.4     36.3     224.2     33.2     BUFx12f_L BUFx6f_L BUFx6f_R
lane 1 ring0           213.8     30.3     218.9     31.9     BUFx4f_L BUFx12f_L BUFx12f_L BUFx5_L BUFx12f_L
lane 1 ring1           210.9     33.2     215.9     34.8     BUFx4f_L BUFx12f_L BUFx12f_L BUFx12f_L BUFx12f_L
lane 1 state           216.3     34.7     220.3     36.4     BUFx4f_L BUFx8_L BUFx12f_SL
lane 1 table           216.0     32.6     227.0     32.6     BUFx4f_L BUFx12f_R
lane 2 ring0           211.4     34.2     217.2     33.8     BUFx4f_L BUFx4f_L BUFx4f_L BUFx6f_L BUFx6f_L
lane 2 ring1           210.7     35.0     219.6     31.3     BUFx4f_L BUFx4f_L BUFx4f_L BUFx12f_R BUFx12f_L
lane 2 state           215.0     33.7     222.3     35.2     BUFx12f_L BUFx12f_L BUFx12f_L BUFx4f_L BUFx6f_L
lane 2 table           215.0     33.9     221.8     34.7     BUFx12f_L BUFx12f_L BUFx12f_L BUFx5_L BUFx12f_L
lane 3 ring0           212.7     33.1     216.8     31.3     BUFx2_L BUFx2_R BUFx12f_L
lane 3 ring1           211.2     34.6     217.4     30.8     BUFx4f_L BUFx4f_L BUFx4f_L BUFx3_L BUFx12f_L
lane 3 state           217.4     30.7     218.7     37.3     BUFx4f_L BUFx4f_L BUFx12f_L BUFx6f_L
lane 3 table           214.2     35.0     221.0     34.9     BUFx4f_L BUFx4f_L BUFx12f_L BUFx6f_L
====================== ========= ======== ========= ======== ============================================

3 Spare cells
=============

The flow placed 16 groups in each tile and 20 in the spine after global
placement, each on legal sites within a few um of its site and fixed there.
The two groups of lane 1 stand 8 um east of their lane logic's center and
those of lane 2 8 um west, where the rows at the center were full. All 448 and 540 cells stood in the final
layouts (``scripts/spare_list.py``). The first sign-off run on the tile
stopped in reading the netlist, since each tie cell and its net had the
same name; the nets were renamed, and the structure, equivalence and
crossing checks then passed with the spares in.

========================= ============== ==============
Figure                    Tile           Cluster spine
========================= ============== ==============
Spare cells               448            540
Spare area (um2)          48.5           59.1
Cells as placed           85,558         33,092
  without the spares      85,110         32,552
Hold cells, share         1.14%          1.10%
  without the spares      1.14%          1.11%
SLVT cells                3.30%          0.35%
  without the spares      3.32%          0.36%
Utilization placed        64.5%          n/a
  without the spares      64.4%          n/a
========================= ============== ==============

The spares' leakage, from the state average of the typical corner's
Liberty, is an estimate of 25.3 nW a tile and 30.7 nW in the spine
(specification, section 8.3). The sign-off power of the workload rose from
151.1 to 151.6 mW at the tile and from 620.6 to 622.7 mW at the cluster,
which the new placement, tree and repair account for as well as the spares.

4 Timing and clocks
===================

The table sets release 2.0 against release 1.3, from the flow's final
reports and the flat timing of each build (ps).

================================== ============ ============
Figure                             Release 1.3  Release 2.0
================================== ============ ============
Tile setup, flow, SS               +13.8        +13.9
Cluster setup, flow, SS            +30.8        +39.7
Flat setup, functional, SS         +9.6         +13.9
Flat hold, functional, FF          +9.7         +6.6
Flat hold, shift, FF               +9.7         +6.6
Skew within a tile, SS             54.4 to 54.6 55.5 to 55.7
Skew within a tile, FF             45.8         53.0
Skew across the hierarchy, SS      66.3         62.5
Skew across the hierarchy, FF      59.9         69.3
Insertion from the cluster pin, SS 444.5        445.6
SRAM leads on their launch, SS     30.3 to 36.7 30.8 to 37.3
================================== ============ ============

The tile views agree with flat timing within 4.3 ps at every tile boundary,
none over the 8 ps hold uncertainty.

5 Sign-off of the development build
===================================

Both levels were run whole with ``--record`` in this build, one after the
other with the tile first (``signoff run signoff/tile.toml -j 8 --record``,
then the cluster), and both passed:

.. code-block:: text

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs wrote their figures to ``runs/signoff.csv``. The table gives those
that moved against the record of release 1.3, whose tile and cluster rows
were those of release 1.1.

====================== ======= ============ ============ ===================================
Level, figure          Unit    Release 1.3  Release 2.0  Cause
====================== ======= ============ ============ ===================================
tile, cell area        um2     13,018.7     13,065.2     448 spares (48.5 um2), new repair
tile, setup slack      ps      +13.8        +20.6        new placement and repair
tile, hold slack       ps      +9.5         +8.6         new placement and repair
tile, power            mW      151.1        151.6        spares' leakage and new tree
tile, wire length      um      904,436      902,138      new placement
cluster, cell area     um2     5,138.1      5,250.4      540 spares (59.1 um2), APB slave
cluster, setup slack   ps      +29.7        +43.6        new placement and repair
cluster, hold slack    ps      +6.7         +6.8         new placement and repair
cluster, power         mW      620.6        622.7        spares and the tiles of 2.0
cluster, synth cells           28,040       28,276       the APB slave of ECO 1 in the RTL
cluster, endpoints             28,642       28,650       the slave's two new registers
cluster, wire length   um      372,325      383,741      spares and new placement
====================== ======= ============ ============ ===================================

The rows of ``cluster-eco1``, ``tile-eco2`` and ``cluster-eco2`` left the
file, since the head has no such configuration; release 1.3 keeps them at
its commit.

6 DRC windows
=============

The sign-off command's DRC checks a sample of windows of the die. In the
runs above, ``make drc-windows`` found that the tile's 92 windows covered
10 of its 16 spare groups in part or whole and one of its four table macros
in part (50%), and that the cluster's 414 windows covered 15 of the spine's
20 spare groups and 1% of two of the sixteen table macros of its tiles. The groups outside every window were not checked by DRC.

7 Release build
===============

Commit 5b225a1 was cloned into a new checkout whose ``build/`` is a link to
an empty folder, and ``make signoff SIGNOFF_JOBS=12`` was run there once.
It built both levels, ran the sign-off command on each with the release
bars, tile first, and then ``make release-checks``, and ended with exit
status 0 after 83 minutes:

.. code-block:: text

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` check compared its figures with the record that the
development build wrote, and passed. Every own check of ``make
release-checks`` passed: hand-off folders with both spare lists, floorplan,
flow, cells, feed points, flat timing, clocks, clock budget, tile views
against flat timing, scan shift, four-state and the IR split.

8 Not run
=========

No fix in the metal layers was tried with the spares.

===================================
Run 16: release 2.2, a new layout
===================================

1 What changed
==============

Release 2.2 builds both levels anew from RTL that contains the ``DROPS``
restart of release 2.1 and mends three faults. No ECO stage runs, and the
metal ECO of release 2.1 stays in the tree for its own build at commit
d7458c1. The figures below come from the development build folder, in which
every stage was rebuilt by make from the new RTL (18 minutes for both
levels at four threads a stage), and from its whole sign-off runs with
``--record``.

2 Faults and mends
==================

Reset ports. ``rst_n`` reaches each spine unit's flops through the two-flop
synchronizer and the unit's own reset register, so the flops take the reset
at the fourth ``clk`` edge after ``rst_n`` falls. ``ingress_ready``,
``egress_valid`` and ``step_ack`` come straight from such flops and were
still high at that edge, where a beat was taken into registers that were
being reset. Each port is now gated by its unit's reset register, which is
low from the third edge.

Lane pauses. A tile's spike queue has one bank a lane, and every lane stops
when any bank lacks room for the lane's count, its indexes in flight and two
issues behind the counts. With 8 rows a bank (32 / 4), a lane at full rate
left room for no waiting spike, so a single spike in a bank stopped every
lane for a cycle; at ``LANES = 5`` 6 rows stopped the lanes with no spike at
all. A bank now has 12 rows, or 32 / ``LANES`` where that is more, and its
counters are sized to the bank.

``UPDATE_CYCLES`` counted only the two cycles of each index slot in which a
lane issued, so a pause never showed in ``updates_per_cycle``. It now counts
every cycle from the first index slot to the end of the last, pauses
included.

APB assertion. The access-phase assertion of the slave was disabled only by
the synchronized APB reset, two edges after a master in reset has left the
bus, so interface case 7 made it fire. It moved to the cluster, which sees
``presetn``, and admits a ready up to the third ``pclk`` edge after
``presetn`` falls.

3 Bench
=======

The three new tests and their outcomes before and after the mends are in
the verification plan, section 3.6. ``make lane-cadence`` gave the
following at each ``LANES`` setting (edges from the request edge to the
acknowledge edge).

======= ===== ========== ================ ============ ===================
LANES   Slots No spike   Every 8th index  Every index  Egress stopped
======= ===== ========== ================ ============ ===================
2       256   547        547, 16 apart    548, 2 apart 705, +669 counted
4       256   547        547, 16 apart    548, 2 apart 713, +677 counted
5       205   445        445, 16 apart    446, 2 apart 610, +574 counted
======= ===== ========== ================ ============ ===================

On the RTL before the mends the same runs gave 578 edges for a spike every
eighth index and 672 for every index at ``LANES = 4``, and 649 edges for a
step without spikes at ``LANES = 5``. In the workload the mean step fell
from 606.5 to 566.5 cycles, since the lanes no longer pause for the spikes
that the egress takes at once.

4 Sign-off of the development build
===================================

One ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RELEASE_BARS=``
ran both levels and ``make release-checks`` in the development build
folder.

.. code-block:: text

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of ``make release-checks`` passed in the same call, the
lane cadence and the APB ready case included. The tile run took 52 minutes
and the cluster run 75, its DRC 74 of them, at ten jobs.

The table gives the recorded figures that moved against release 2.0.

====================== ======= ============ ============ ===================================
Level, figure          Unit    Release 2.0  Release 2.2  Cause
====================== ======= ============ ============ ===================================
tile, cell area        um2     13,065.2     13,093.3     larger spike banks
tile, synth cells              75,567       76,554       larger spike banks
tile, endpoints                59,730       60,434       larger spike banks
tile, setup slack      ps      +20.6        +9.8         new placement and repair
tile, hold slack       ps      +8.6         +7.4         new placement and repair
tile, power            mW      151.6        151.3        new placement and repair    
tile, wire length      um      902,138      891,746      new placement
tile, bench cycles             3,056        2,821        no lane pause
tile, step cycles              606.5        566.5        no lane pause
cluster, cell area     um2     5,250.4      5,233.8      new placement and repair
cluster, synth cells           28,276       28,166       the reset gates, new synthesis
cluster, setup slack   ps      +43.6        +38.3        new placement and repair
cluster, hold slack    ps      +6.8         +10.0        new placement and repair
cluster, power         mW      622.7        621.2        tiles of 2.2
cluster, wire length   um      383,741      359,974      new placement
====================== ======= ============ ============ ===================================

Both levels also recorded the workload's firing rate (7.08 %) and spike
count (1,450), which the bench now prints.

The worst setup path of the tile is in the neuron datapath
(``u_neuron.scale_factor[18]``), which the mends do not touch; the flow's
own slack there is +2.8 ps at SS after the final stage, against +13.9 ps in
release 2.0.

The own checks gave the following against release 2.0 (``make
release-checks``).

=========================================== ============ ============
Figure                                      Release 2.0  Release 2.2
=========================================== ============ ============
Flat setup, functional, SS (ps)             +13.9        +2.8
Flat hold, functional, FF (ps)              +6.6         +7.4
Skew within a tile, SS (ps)                 55.6         46.7
SRAM clock leads, SS (ps)                   30.8 to 37.3 31.3 to 37.4
Skew across the hierarchy, SS (ps)          62.5         56.6
Insertion, SS (ps)                          445.6        440.4
Tile drop, VDD and VSS (%)                  0.417, 0.414 0.417, 0.414
Spine drop, VDD and VSS (%)                 2.17, 2.36   2.16, 2.35
=========================================== ============ ============

5 Mutants
=========

The draw depends on the netlist, so the new layouts drew other mutants. The
tile caught 29 of 30 and 16 of 20, with the survivors already explained in
the verification plan, section 7. The cluster caught 27 of 30 (bar 26) and
18 of 20. Two of its survivors are new and have no test yet: bit 0 of the
next head of a spike bank in tile 3, which is read only when one bank is
taken in two cycles in a row, and the bank bit of a waiting delayed write
in tile 3, lane 0, not yet analysed. Both are listed as open in the
verification plan and the README.

6 Release build
===============

Commit 81a9097 was cloned into a new checkout whose ``build/`` is a link to
an empty folder, and ``make signoff SIGNOFF_JOBS=12`` was run there once
(00:35 to 02:51, 135 minutes, exit 0). It built both levels, ran the
sign-off command on each with the release bars, tile first, and then every
own check of ``make release-checks``, all of which passed.

.. code-block:: text

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared 20 and 21 figures with ``runs/signoff.csv`` and
matched. The mutant draws and their verdicts were those of the development
build, and the clock budget sheet that the build wrote equals the committed
one.

7 Not checked
=============

- The tests other than lane_cadence ran at ``LANES = 4`` only.
- The sign-off DRC ran on 92 of the tile's 460 windows and 414 windows of
  the cluster. ``make drc-windows`` on the development build's runs found
  9 of the tile's 16 spare groups and 18 of the spine's 20 covered in part
  or whole, two of the tile's four table macros in part (5% and 49%), and
  1% of one table macro at the cluster. The rest was not checked by it.
- The power-up part of the reset port check ran on the netlists only as
  part of the sign-off command's netlist simulation.

==============================
Run 07: release build of 1.0
==============================

1 Build
=======

Commit 0b0f21b was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` was run there. It
synthesized both levels, laid out the tile and then the cluster to GDS, ran
the sign-off command whole at the tile and then at the cluster, each on six
cores with ``--record``, and then built the hand-off folders and ran every
own check. The project's own checks on the layouts and the layout pictures
were started by hand in the same folder while the tile's sign-off run went
on, and the loop of ``make signoff`` found them done or ran them again.

=============================== ========== =========
Step                            Start      Minutes
=============================== ========== =========
Synthesis and both layouts      20:57      26
Sign-off run of the tile        21:23      77
Sign-off run of the cluster     22:40      108
Hand-off folders, own checks    00:28      12
=============================== ========== =========

2 Layouts
=========

The flow's own final timing, with 5% derates, is given below.

======== ========= ======== ========== ======== ========= ===================
Level    Setup SS  Hold FF  Overflow   Router   Cells     Cell area (um2)
                                       markers  placed
======== ========= ======== ========== ======== ========= ===================
tile     +7.1      +9.5     1          0        84,762    13,057
cluster  +25.4     +7.1     0          0        32,326    5,157
======== ========= ======== ========== ======== ========= ===================

Placed cells count standard cells without fillers, taps and macros. The
cluster holds four tiles and its spine, so 371,374 standard cells and 64
macros are placed in all, against about 276,000 cells in the requirements.
Synthesis gives a tile 75,567 cells, 22% over the first estimate of 62,000,
and the tree, scan and repair add another 12%.

3 Sign-off runs
===============

Both runs were made with ``--record``, which wrote their figures to
runs/signoff.csv. The tile's run failed on its static drop alone, and the
cluster's on ``levels`` alone, which fails while the tile's run is not a
pass. Every other check passed at both levels.

.. code-block:: text

   SIGNOFF FAIL tile (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 3078 s
           fail drop/VDD: 0.59329 % (at most 0.5), 4.15 mV at clkbuf_leaf_90_clk (146.34, 83.97)
           fail drop/VSS: 0.50757 % (at most 0.5), 3.55 mV at gen_lane[2].u_lane.u_table.u_macro (94.347, 218.16)

   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail npe_tile: build/signoff/tile/report.json says FAIL

The main figures of the two runs are set against those of run 05 below.

================================ ===================== =====================
Figure                           Tile                  Cluster
================================ ===================== =====================
Setup at SS                      +10.5 ps (+13.6)      +32.8 ps (+48.7)
Hold at FF                       +9.7 ps (+8.7)        +8.8 ps (+7.0)
Static drop, VDD                 0.593% (1.32%)        2.16% (6.57%)
Static drop, VSS                 0.508% (1.32%)        2.35% (6.84%)
Kit DRC beyond a stock block     0 (288)               0 (912)
Lines, branches covered          100%, 100%            99.85%, 99.65%
Mutants caught, all and control  29 of 30, 16 of 20    29 of 30, 18 of 20
Netlist simulation               24 of 24 runs         24 of 24 runs
Power of the workload at TT      151.2 mW              621.4 mW
Synthesized cells                75,567                28,040
================================ ===================== =====================

The figures in parentheses are those of run 05. The cluster's drop is taken
with each tile drawing 151.2 mW, the power of the tile's own run. The deck
ran on a fifth of each die's 10 um windows, as the command does at these
sizes. The bench gained the run apb_protocol and the access-phase checks
since run 05, so each level has one more bench run and two more netlist
simulations. The mutant figures equal those of run 05, and the survivors are
discussed in the verification plan, section 7.


4 Own checks
============

Every own check ran in the loop of ``make signoff`` and passed, except the
IR split, which fails on the tile's share.

======================================= ===================================== ======
Check                                   Figure                                Result
======================================= ===================================== ======
Floorplan and scan, both levels         63.0% utilization, 10.10 um channels, pass
                                        aspect 1.021, 4 and 18 chains
Flow's final timing and wiring          no miss beyond the pending row        pass
Hold cells, tile and spine              1.09%, 2.11% of the cell area         pass
SLVT share, tile and spine              3.08%, 0.84% of the cells             pass
Feed points against the grid            234 on VDD, 144 on VSS                pass
Flat timing, all paths                  setup +15.2 ps (SS), hold +7.9 ps     pass
                                        (FF)
Skew in a tile, across the hierarchy    54.9 ps, 65.7 ps (SS)                 pass
Insertion from the cluster pin          449.4 ps (SS)                         pass
Clock budget sheet                      runs/clock_budget.rst                 pass
Scan shift, tile and cluster            14,131 and 63,238 flops               pass
Four-state reset, tile and cluster      no control output unknown             pass
IR split                                tile 0.593% and 0.508%, sums 2.76%    fail
                                        and 2.86%
Hand-off folders                        both levels, with manifests           built
======================================= ===================================== ======

``scripts/ir_paths.py`` split the cluster's VDD drop of the release build
by layer (runs/06, section 3), and with no supply shapes, the input of its
failing case, it failed as it should. The ``make ir-paths`` target itself
was not run.


5 Not run or not judged
=======================

- The release bars of the sign-off command (``--release``) were not applied,
  since neither level passes.
- Timing of the shift mode is judged by the sign-off command only. The flat
  timing covers the functional mode at SS and FF.
- Every path through a fakeram, the tile's timing views and the macros'
  power rest on the kit's typical-only fakeram views, so those figures are
  estimates.

==================================
Run 13: release build of 1.3
==================================

1 What was run
==============

Commit 007d6a5 was cloned into a new checkout whose ``build/`` is a link
to an empty folder, and one command was run there:

.. code-block:: text

    make signoff SIGNOFF_JOBS=10

It built the tile and cluster of release 1.1, ECO 1 and ECO 2 and their
hand-off folders, ran the sign-off command on the tile and cluster of
release 1.1 and, with the release bars, on ``cluster-eco1``, ``tile-eco2``
and ``cluster-eco2``, and then ``make release-checks``. No run was given
``--record``, so each run's ``record`` check compared its figures with
``runs/signoff.csv``, which the build of commit ac74870 wrote. The command
started at 01:19 and ended at 04:08 with exit status 0, 170 minutes in all. Other
runs shared the machine throughout, so the times are upper bounds.

2 Verdicts
==========

The sign-off command gave the following, in the order of the runs.

============== ======= ============ ==============================================
Configuration  Bars    Time (min)   Verdict
============== ======= ============ ==============================================
tile           no      25           ``SIGNOFF PASS tile: 29 passed``
cluster        no      31           ``SIGNOFF PASS cluster: 30 passed``
cluster-eco1   release 30           ``SIGNOFF PASS cluster-eco1: 31 passed``
tile-eco2      release 23           ``SIGNOFF PASS tile-eco2: 30 passed``
cluster-eco2   release 34           ``SIGNOFF PASS cluster-eco2: 30 passed``
============== ======= ============ ==============================================

The layouts took the first 19 minutes. Each run's ``record`` check passed
with every recorded figure equal to that of the build of ac74870 (16 at
each tile and 17 at each cluster), so no figure moved and none was recorded
again. The runs pass one check more than in the build of ac74870, since
the record is now compared rather than written.

3 Own checks
============

``make release-checks`` then ran the own checks of release 1.3, and every
one passed.

============================================ ================================================
Check                                        Result
============================================ ================================================
hand-off folders of releases 1.1 to 1.3      built, manifests written
floorplan of both levels                     0 failed (utilization 63.0% on the scan netlist,
                                             64.6% placed, channels 10.1 um)
grid feed points                             234 on VDD and 144 on VSS, as built
frozen lists of ECO 1 and ECO 2              95 placement and 2 clock-tree names, 3
                                             clock-tree names, as edited
flow checks of ECO 1 and ECO 2               no negative slack, marker or unconstrained
                                             endpoint
cells, tile and cluster of 1.3               hold cells 1.03% and 0.81%, SLVT 2.67% and 0.14%
flat timing, functional                      setup +9.6 ps (SS), hold +9.7 ps (FF)
flat timing, shift                           setup +466.0 ps (SS), hold +9.7 ps (FF)
skew within a tile                           54.4 to 54.6 ps (SS), 45.8 ps (FF), limit 60
skew across the hierarchy                    66.3 ps (SS), 59.9 ps (FF), limit 120
insertion from the cluster pin               444.5 ps (SS), 286.9 ps (FF), limit 650
clock budget sheet                           every limit met
tile views against flat timing               largest difference -4.0 ps, none over 8 ps
scan shift, tile and cluster                 pass
four-state after reset, tile and cluster     pass
IR split of the runs of 1.3                  2.58% on VDD, 2.76% on VSS, limit 3%
============================================ ================================================

Every figure equals that of the build of ac74870 (runs/10_eco_skew.rst).
The clock budget sheet of release 1.3, committed as
``runs/clock_budget_1_3.rst``, is this build's. It differs from the one
committed before only in the content stamp of the tile's layout
(b0d5ed7325930492 against 5bbc5cc9f5848ffe). The stamp hashes the inputs of
the tile's skew ECO stage, not its layout. Between the two builds the stage's
script was rewritten to open the routed database through a shared session
procedure, and that procedure's file became an input of the stamp, while the
layout stayed the same: the tile's GDS equals that of the earlier build byte
for byte. Both stamps were computed again from the stage's inputs at each of
the two commits and match the two sheets. A stamp therefore changes with the
content of a stage's inputs, scripts included, and a sheet names a layout by
what made it, not by its shapes.

4 Not run
=========

The sign-off command's release bars were not run on the tile and cluster of
release 1.1, which are the ECOs' starts. ``make checks-1.1-1.2``, the own
checks of releases 1.1 and 1.2, was not run in this build. The equivalence
of ECO 2's tile netlist (``make skew-equiv``) is not part of ``make
signoff``; CI runs it on every landing.

=========================
Run 12: time taken by CI
=========================

1 Before
========

With the coverage check added at the tile, the cluster and the APB ECO's
patched RTL, ``scripts/ci.sh`` was run from a clean clone of commit 8eab7ea
with an empty build folder and an empty ``HOME`` on this machine, while the
release build of 1.3 ran beside it. It passed every check (40 passed, 0
failed) in 2,720 s. The table gives the parts as the script printed them.

============================================ ========= ==========================
Part                                         Time (s)  Ran
============================================ ========= ==========================
tile bench, coverage and mutants             353       one after the other, at
cluster bench, coverage and mutants          745       6 threads, beside the
APB ECO bench, coverage and mutants          983       layout flow
layout flow of both levels to the hand-off   818       one after the other
ECO 1 on the routed cluster                  176
ECO 2 on the routed tile                     301
early sign-off runs, tile and cluster        236       after the benches
equivalence, five proofs with the case       259
cluster scan shift simulation                391       beside the checks below
flat timing, clocks, cases, simulations      125
floorplan, cells, flow and frozen checks     16
============================================ ========= ==========================

The three bench runs took 2,081 s in a row, longer than the 1,295 s of the
three layout flows, so the layout checks waited on them.

2 Change
========

The three bench runs now start side by side at 4 threads each, with the
layout flow at its own 4, and the equivalence proofs, the early runs and
the cluster's shift simulation run beside the other layout checks, each
group with its own counts. A run of the script with every tool replaced by
a stub that waits a second, and three checks made to fail, counted 40
checks, took the two whose keys ``signoff/pending`` lists as pending, and
failed on the third, which it named.

The time of the new order on CI is the one that the landing's CI reports.
This run was made on a machine shared with other runs, so its times are
upper bounds of the parts and not a measure of CI.

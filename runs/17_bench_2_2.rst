=========================================
Run 17: release 2.2, bench and CI update
=========================================

1 What changed
==============

The RTL and the layout of release 2.2 are unchanged. The CI of the signed-off
commit failed on one of the project's own failing cases, and the bench gained
four tests and runs at two more ``LANES`` settings. The sign-off of both
levels was repeated on the new bench in a clean checkout.

2 CI failure
============

The CI run of the release failed in ``timing-cases`` after 1,719 s, with 34
checks passed. The flat timing case expects port paths to miss a port limit
set above their measured FF hold slack. That limit was a fixed 10 ps in a
committed file, written when port paths held by about 7 ps. Release 2.2's
port paths hold by 10.5 ps, so the case no longer failed.

.. code-block:: text

   FAIL  timing-cases (54 s)
          register paths       7.4   limit 0.0
          port paths          10.5   limit 10.0

The case now writes its limit from the flat run's summary, 5 ps above the
measured figure, and fails if the summary lacks the line. It fails as
required on the development build (``port paths 10.5 ps, limit 15.5``), and
a local run of ``make ci`` on that build passed 35 of 35.

3 Bench
=======

Two mutants of release 2.2's cluster draw survived for want of a test. The
test spike_drain drains each lane's spike bank back to back with odd indexes
waiting in every row, and ring_wait leaves up to three delayed ring writes
waiting behind the lane's fetch in every lane. A third test,
apb_reset_drops, cuts a read of ``DROPS`` by ``presetn`` at each of four
``pclk`` edges. The tests and their failing copies of the RTL are in the
verification plan, sections 3.7, 3.8 and 7. ``make mutant-cases`` rebuilds
the seven copies of the two survivors and requires each to fail.

Every run was then tried at ``LANES`` 2 and 5 on copies of the RTL. Three
of the 24 failed, each on a fixed lane or index of the bench: apb_reset
wrote the table of lane 2, which ``LANES = 2`` does not have, and latency
expected index 255 of lane 3. The bench now takes those from ``LANES``, the
``LANES = 4`` logs are unchanged line for line, and ``make lanes-bench``
runs all 24 in about 20 s. Other tests still name fixed lanes and indexes,
so at ``LANES`` 2 and 5 they reach fewer of them (verification plan,
section 3.9).

4 Sign-off
==========

One ``make signoff SIGNOFF_JOBS=12`` of commit 1697774 ran in a clean
checkout with an empty build folder, from 04:41 to 07:07 (146 minutes,
exit 0). It rebuilt both levels, and every record check matched the
development build's figures. Setup slack is +9.8 and +38.3 ps and the
spine has 32,935 placed cells, as in that build. The tile gave
``SIGNOFF PASS tile: 29 passed`` and the cluster ``SIGNOFF PASS cluster: 30
passed``, both with the release bars. Every own check of ``make
release-checks`` then passed, ``make lanes-bench`` with 24 of 24 runs and
``make mutant-cases`` with each of its seven copies failing, and the clock
budget sheet it wrote equals the committed one.

The cluster's run took about 65 minutes, DRC the longest. The lines below
are its summary without the notes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 130 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  bench        16 of 16 items passed, 553 s
    PASS  grid         7 of 7 items passed, 774 s
    PASS  rtl          6 of 6 items passed, 816 s
    PASS  parasitics   3 of 3 items passed, 964 s
    PASS  electrical   13 of 13 items passed, 965 s
    PASS  placement    4 of 4 items passed, 973 s
    PASS  slack        36 of 36 items passed, 974 s
    PASS  corners      11 of 11 items passed, 978 s
    PASS  coverage     5 of 5 items passed, 1011 s
    PASS  macros       7 of 7 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1015 s
    PASS  power        4 of 4 items passed, 1389 s
    PASS  exceptions   3 of 3 items passed, 1568 s
    PASS  constrained  19 of 19 items passed, 1569 s
    PASS  clocks       16 of 16 items passed, 1569 s
    PASS  sdc          21 of 21 items passed, 1569 s
    PASS  lvs          7 of 7 items passed, 1617 s
    PASS  ir           2 of 2 items passed, 2038 s
    PASS  routing      6 of 6 items passed, 2254 s
    PASS  mutants      2 of 2 items passed, 2528 s
    PASS  drc          3 of 3 items passed, 3889 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

The following table compares the function checks of the cluster with those
of the release build before the new tests (runs/16).

=================== ====================== ======================
Check               Before (81a9097)       After (1697774)
=================== ====================== ======================
Mutants, all        27 of 30               29 of 30
Mutants, control    18 of 20               18 of 20
Lines covered       1,367 of 1,369         1,382 of 1,384
Branches covered    562 of 564             568 of 570
Bench runs          12 on RTL, 24 netlist  12 on RTL, 24 netlist
=================== ====================== ======================

The survivor left in the draw over all modules is the fourth delayed-write
entry's load enable, which no run makes valid, and those of the control draw
are the datapath's ``busy`` and the forwarding from a delayed write
(verification plan, section 7). The tile's draw is unchanged at 29 of 30 and
16 of 20.

The DRC of the die outside the sign-off command's windows was not checked
here, as for runs/16.

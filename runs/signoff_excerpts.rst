==========================
Sign-off report excerpts
==========================

The summary of the cluster's run in the release build of commit 1697774,
which repeated release 2.2's sign-off with the new tests, is in runs/17,
section 4.

1 Cluster of release 2.2, development build
===========================================

The whole run of the sign-off command on the cluster of release 2.2 in its
development build (``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
RELEASE_BARS=``; runs/16) took 75 minutes, DRC the longest. The lines below
are its summary without the notes. The tile's run gave ``SIGNOFF PASS tile:
28 passed``.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 122 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  bench        16 of 16 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 856 s
    PASS  parasitics   3 of 3 items passed, 952 s
    PASS  electrical   13 of 13 items passed, 956 s
    PASS  placement    4 of 4 items passed, 957 s
    PASS  slack        36 of 36 items passed, 959 s
    PASS  corners      11 of 11 items passed, 961 s
    PASS  coverage     5 of 5 items passed, 962 s
    PASS  grid         7 of 7 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1024 s
    PASS  macros       7 of 7 items passed, 1071 s
    PASS  power        4 of 4 items passed, 1156 s
    PASS  lvs          7 of 7 items passed, 1498 s
    PASS  constrained  19 of 19 items passed, 1523 s
    PASS  exceptions   3 of 3 items passed, 1523 s
    PASS  clocks       16 of 16 items passed, 1524 s
    PASS  sdc          21 of 21 items passed, 1524 s
    PASS  ir           2 of 2 items passed, 1992 s
    PASS  routing      6 of 6 items passed, 2579 s
    PASS  mutants      2 of 2 items passed, 3354 s
    PASS  drc          3 of 3 items passed, 4426 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Cluster of release 2.1 (ECO 3), development build
===================================================

The whole run of the sign-off command on ``cluster-eco3`` in the build of
the ECO's development (``signoff run signoff/cluster-eco3.toml -j 6
--record``; runs/15) took about 47 minutes, mutants and DRC the longest.
The lines below are its summary without the notes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 154 s
    PASS  frozen       21 of 21 items passed, 156 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  bench        16 of 16 items passed, 429 s
    PASS  placement    4 of 4 items passed, 432 s
    PASS  electrical   13 of 13 items passed, 462 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  slack        36 of 36 items passed, 465 s
    PASS  corners      11 of 11 items passed, 465 s
    PASS  macros       7 of 7 items passed, 492 s
    PASS  coverage     5 of 5 items passed, 498 s
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  power        4 of 4 items passed, 572 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  clocks       16 of 16 items passed, 780 s
    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  constrained  19 of 19 items passed, 780 s
    PASS  sdc          21 of 21 items passed, 781 s
    PASS  equiv        6 of 6 items passed, 903 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  ir           2 of 2 items passed, 983 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 2484 s
    PASS  drc          3 of 3 items passed, 2767 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cluster-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

3 Tile, release build of 2.0
============================

The whole run of the sign-off command on ``tile`` in the release build of
commit 5b225a1 (``signoff run signoff/tile.toml -j 12 --release``, run by
``make signoff``; runs/14) took about 40 minutes. The lines below are
its summary without the notes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  bench        15 of 15 items passed, 126 s
    PASS  crossings    2 of 2 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 617 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  corners      11 of 11 items passed, 620 s
    PASS  macros       15 of 15 items passed, 872 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  power        3 of 3 items passed, 1249 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  exceptions   3 of 3 items passed, 1410 s
    PASS  constrained  19 of 19 items passed, 1411 s
    PASS  clocks       10 of 10 items passed, 1411 s
    PASS  sdc          20 of 20 items passed, 1411 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Cluster, release build of 2.0
===============================

The whole run of the sign-off command on ``cluster`` in the release build of
commit 5b225a1 (``signoff run signoff/cluster.toml -j 12 --release``, run by
``make signoff``; runs/14) took about 31 minutes. The lines below are
its summary without the notes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    8 of 8 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     5 of 5 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 191 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  grid         7 of 7 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 415 s
    PASS  electrical   13 of 13 items passed, 517 s
    PASS  corners      11 of 11 items passed, 596 s
    PASS  slack        36 of 36 items passed, 597 s
    PASS  power        4 of 4 items passed, 603 s
    PASS  macros       7 of 7 items passed, 613 s
    PASS  clocks       16 of 16 items passed, 815 s
    PASS  constrained  19 of 19 items passed, 815 s
    PASS  exceptions   3 of 3 items passed, 816 s
    PASS  sdc          21 of 21 items passed, 817 s
    PASS  lvs          7 of 7 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Tile, release build of 1.3
============================

The whole run of the sign-off command on ``tile-eco2`` in the release build of
commit 007d6a5 (``signoff run signoff/tile-eco2.toml -j 10 --release``, run by ``make signoff``; runs/13) took about
23 minutes on ten cores, with other runs on the machine. The lines
below are its summary without the notes.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  bench        15 of 15 items passed, 213 s
    PASS  frozen       7 of 7 items passed, 273 s
    PASS  macros       15 of 15 items passed, 303 s
    PASS  crossings    2 of 2 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 500 s
    PASS  electrical   13 of 13 items passed, 568 s
    PASS  parasitics   3 of 3 items passed, 573 s
    PASS  slack        36 of 36 items passed, 577 s
    PASS  corners      11 of 11 items passed, 578 s
    PASS  power        3 of 3 items passed, 1079 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1199 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  rtl          7 of 7 items passed, 1275 s
    PASS  exceptions   3 of 3 items passed, 1306 s
    PASS  constrained  19 of 19 items passed, 1306 s
    PASS  clocks       10 of 10 items passed, 1306 s
    PASS  sdc          20 of 20 items passed, 1306 s
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1359 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

6 Cluster, release build of 1.3
===============================

The whole run of the sign-off command on ``cluster-eco2`` in the release build of
commit 007d6a5 (``signoff run signoff/cluster-eco2.toml -j 10 --release``, run by ``make signoff``; runs/13) took about
34 minutes on ten cores, with other runs on the machine. The lines
below are its summary without the notes.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 24 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  placement    4 of 4 items passed, 137 s
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  corners      11 of 11 items passed, 219 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  coverage     5 of 5 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 471 s
    PASS  macros       7 of 7 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  sdc          21 of 21 items passed, 558 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 837 s
    PASS  routing      6 of 6 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cluster-eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Tile, release build of 1.1
============================

The whole run of the sign-off command at the tile in the release build of
commit af6e871 (``signoff run signoff/tile.toml -j 12 --record``, run by
``make signoff``; runs/08) took about 55 minutes on twelve cores. The lines
below are its summary without the notes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  bench        15 of 15 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  crossings    2 of 2 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 773 s
    PASS  electrical   13 of 13 items passed, 1415 s
    PASS  parasitics   3 of 3 items passed, 1428 s
    PASS  macros       15 of 15 items passed, 1430 s
    PASS  gatesim      24 of 24 items passed, 1430 s
    PASS  slack        36 of 36 items passed, 1432 s
    PASS  corners      11 of 11 items passed, 1433 s
    PASS  power        3 of 3 items passed, 1778 s
    PASS  drc          3 of 3 items passed, 1986 s
    PASS  rtl          7 of 7 items passed, 2002 s
    PASS  mutants      2 of 2 items passed, 2068 s
    PASS  ir           2 of 2 items passed, 2093 s
    PASS  routing      6 of 6 items passed, 2158 s
    PASS  exceptions   3 of 3 items passed, 3152 s
    PASS  constrained  19 of 19 items passed, 3152 s
    PASS  clocks       10 of 10 items passed, 3153 s
    PASS  sdc          20 of 20 items passed, 3153 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_updates_per_cycle=8 bench_events_per_cycle=8 bench_step_cycles=606.5 bench_cycles=3056 synth_cells=75567 die_area_um2=43339 core_area_um2=38258 cell_area_um2=13019 wire_length_um=9.0444e+05 power_mw=151.13 period_ns=0.833 setup_slack_ns=0.0138 hold_slack_ns=0.009528 timed_endpoints=59730 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

8 Cluster, release build of 1.1
===============================

The whole run at the cluster in the same build took about 70 minutes on
twelve cores, most of it in ``drc``.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 157 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  coverage     5 of 5 items passed, 210 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  rtl          6 of 6 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 633 s
    PASS  electrical   13 of 13 items passed, 704 s
    PASS  parasitics   3 of 3 items passed, 704 s
    PASS  slack        36 of 36 items passed, 708 s
    PASS  corners      11 of 11 items passed, 708 s
    PASS  grid         7 of 7 items passed, 922 s
    PASS  power        4 of 4 items passed, 1364 s
    PASS  macros       7 of 7 items passed, 1368 s
    PASS  constrained  19 of 19 items passed, 1601 s
    PASS  clocks       16 of 16 items passed, 1601 s
    PASS  exceptions   3 of 3 items passed, 1601 s
    PASS  sdc          21 of 21 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 1759 s
    PASS  lvs          7 of 7 items passed, 2007 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  routing      6 of 6 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 4223 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_updates_per_cycle=8 bench_events_per_cycle=8 bench_step_cycles=606.5 bench_cycles=3056 synth_cells=28040 die_area_um2=2.0676e+05 core_area_um2=2.048e+05 cell_area_um2=5138.1 wire_length_um=3.7232e+05 power_mw=620.58 period_ns=0.833 setup_slack_ns=0.029723 hold_slack_ns=0.006654 timed_endpoints=28642 exceptions=18 excepted_endpoints=360 max_delays_ns=0.833
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

9 Tile, release build of 1.0
============================

The whole run of the sign-off command at the tile in the release build of
commit 0b0f21b (``signoff run signoff/tile.toml -j 6 --record``, run by
``make signoff``; runs/07) took 77 minutes on six cores. The lines below are
its summary without the notes.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 111 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  grid         7 of 7 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 702 s
    PASS  lvs          7 of 7 items passed, 910 s
    PASS  crossings    2 of 2 items passed, 1062 s
    PASS  coverage     3 of 3 items passed, 1469 s
    PASS  bench        15 of 15 items passed, 1889 s
    PASS  electrical   13 of 13 items passed, 2054 s
    PASS  parasitics   3 of 3 items passed, 2058 s
    PASS  slack        36 of 36 items passed, 2065 s
    PASS  corners      11 of 11 items passed, 2069 s
    PASS  power        3 of 3 items passed, 2223 s
    PASS  macros       15 of 15 items passed, 2358 s
    PASS  rtl          7 of 7 items passed, 2592 s
    FAIL  ir           0 of 2 items passed, 3078 s
            fail drop/VDD: 0.59329 % (at most 0.5), 4.15 mV at clkbuf_leaf_90_clk (146.34, 83.97)
            fail drop/VSS: 0.50757 % (at most 0.5), 3.55 mV at gen_lane[2].u_lane.u_table.u_macro (94.347, 218.16)
    PASS  routing      6 of 6 items passed, 3273 s
    PASS  exceptions   3 of 3 items passed, 3927 s
    PASS  constrained  19 of 19 items passed, 3928 s
    PASS  clocks       10 of 10 items passed, 3928 s
    PASS  sdc          20 of 20 items passed, 3929 s
    PASS  gatesim      24 of 24 items passed, 3957 s
    PASS  drc          3 of 3 items passed, 4364 s
    PASS  mutants      2 of 2 items passed, 4594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tile (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

10 Cluster, release build of 1.0
================================

The cluster's run in the same build took 108 minutes on six cores, most of
them in the kit DRC deck.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  bench        16 of 16 items passed, 355 s
    PASS  rtl          6 of 6 items passed, 1210 s
    PASS  parasitics   3 of 3 items passed, 1250 s
    PASS  electrical   13 of 13 items passed, 1290 s
    PASS  slack        36 of 36 items passed, 1296 s
    PASS  placement    4 of 4 items passed, 1297 s
    PASS  corners      11 of 11 items passed, 1298 s
    PASS  coverage     5 of 5 items passed, 1302 s
    PASS  gatesim      24 of 24 items passed, 1479 s
    PASS  grid         7 of 7 items passed, 1592 s
    PASS  power        4 of 4 items passed, 1630 s
    PASS  macros       7 of 7 items passed, 1830 s
    PASS  lvs          7 of 7 items passed, 2004 s
    PASS  constrained  19 of 19 items passed, 2066 s
    PASS  clocks       16 of 16 items passed, 2066 s
    PASS  exceptions   3 of 3 items passed, 2066 s
    PASS  sdc          21 of 21 items passed, 2067 s
    PASS  ir           2 of 2 items passed, 2491 s
    PASS  routing      6 of 6 items passed, 3161 s
    PASS  mutants      2 of 2 items passed, 4295 s
    PASS  drc          3 of 3 items passed, 6470 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail npe_tile: build/signoff/tile/report.json says FAIL
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

11 Run 05: Tile, whole run
==========================

The whole run of the sign-off command at the tile (``signoff run
signoff/tile.toml --record``) was made on the build of commit f42ffb0, whose
layout equals that of the commit the README names. It took 88 minutes on
four cores. The lines below are its summary. Power failed and record failed
only because ``signoff/pending`` still listed them although they passed.

::

    PASS   lock         2 of 2 items passed
    PASS   size         2 of 2 items passed
    PASS   placement    4 of 4 items passed
    PASS   structure    7 of 7 items passed
    PASS   design       14 of 14 items passed
    PASS   grid         7 of 7 items passed
    PASS   lvs          7 of 7 items passed
    PASS   crossings    2 of 2 items passed
    PASS   equiv        6 of 6 items passed
    PASS   coverage     3 of 3 items passed
    PASS   electrical   13 of 13 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
    PASS   corners      11 of 11 items passed
    PASS   rtl          7 of 7 items passed
    PASS   bench        14 of 14 items passed
    FAIL   power        3 of 4 items passed
           fail pending/*: nothing fails under the pending row tile:power: remove the row
    PASS   macros       15 of 15 items passed
    PASS   exceptions   3 of 3 items passed
    PASS   constrained  19 of 19 items passed
    PASS   clocks       10 of 10 items passed
    PASS   sdc          20 of 20 items passed
    OPEN   ir           0 of 2 items passed
           fail drop/VDD: 1.3201 % (at most 0.5), 9.24 mV at gen_lane[1].u_lane.u_table.u_macro
           fail drop/VSS: 1.3206 % (at most 0.5), 9.24 mV at gen_lane[2].u_lane.u_table.u_macro
    PASS   routing      6 of 6 items passed
    OPEN   gatesim      0 of 22 items passed
           fail synth/test=basic: fails from seed2, ones: ... unexpected spike 7724d860
    OPEN   drc          3 of 4 items passed
           fail rule/M4.S.2: 288 of 'Min. horizontal spacing between M4 : 40nm' at (59.66, 174.68)
    PASS   mutants      2 of 2 items passed
    FAIL   record       0 of 1 items passed
           note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tile (not signed off): 23 passed; failed: power, record; open: gatesim, ir, drc

Figures of the same run:

====================================== ==================
Figure                                 Value
====================================== ==================
Setup slack, func, SS                  +13.6 ps
Hold slack, func, FF                   +8.7 ps
Clock latency, SS                      241.5 ps
Clock skew (registers)                 18.8 ps
Lines and branches covered             100% and 100%
Mutants caught, all and control        96.7% and 80.0%
Synthesized cells                      75,567
Placed cells                           84,843
Power, workload at TT                  151.0 mW (122.2 mW in macros)
Static IR drop                         1.32%
DRC markers beyond a stock block's     288
====================================== ==================

The timing of every path through a fakeram macro rests on its typical-only
view, so the slack figures are estimates.

12 Run 05: Tile, netlist simulation again
=========================================

After the bench was mended (commit d2993ac), the netlist simulation alone was
run again at the tile (``--only gatesim``). Every run passed, and only the
pending row, still listed then, failed.

::

    FAIL  gatesim      22 of 23 items passed, 1752 s
          fail pending/*: nothing fails under the pending row tile:gatesim: remove the row

13 Run 05: Cluster, whole run
=============================

The whole run at the cluster (``signoff run signoff/cluster.toml --record``)
was made on the same build after the tile's, with the mended bench, and took
97 minutes on six cores. Gatesim, power, LVS and record failed only on
pending rows that were still listed although they passed.

::

    PASS   lock         2 of 2 items passed
    PASS   size         2 of 2 items passed
    PASS   structure    7 of 7 items passed
    PASS   design       14 of 14 items passed
    PASS   crossings    8 of 8 items passed
    PASS   equiv        6 of 6 items passed
    PASS   placement    4 of 4 items passed
    PASS   grid         7 of 7 items passed
    PASS   bench        15 of 15 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   electrical   13 of 13 items passed
    PASS   slack        36 of 36 items passed
    PASS   corners      11 of 11 items passed
    PASS   rtl          6 of 6 items passed
    PASS   coverage     5 of 5 items passed
    PASS   macros       7 of 7 items passed
    FAIL   lvs          7 of 8 items passed
    PASS   constrained  19 of 19 items passed
    PASS   clocks       16 of 16 items passed
    PASS   exceptions   3 of 3 items passed
    PASS   sdc          21 of 21 items passed
    FAIL   power        4 of 5 items passed
           note: each npe_tile counts with the 151 mW of its own run
    FAIL   gatesim      22 of 23 items passed
    OPEN   ir           0 of 2 items passed
           fail drop/VDD: 6.5706 % (at most 2.5), 46 mV at u_tile_se (351.918, 112.12)
           error drop/VSS: power.sources: ['M9', 456.25, 50.0] lies on no wire of VSS
    PASS   routing      6 of 6 items passed
    PASS   mutants      2 of 2 items passed
    OPEN   drc          3 of 4 items passed
           fail rule/M4.S.2: 912 of 'Min. horizontal spacing between M4 : 40nm' at (431.07, 448.24)
    OPEN   levels       0 of 1 items passed
           fail npe_tile: build/signoff/tile/report.json says FAIL
    PASS   goals        2 of 2 items passed
    FAIL   record       0 of 1 items passed
    SIGNOFF FAIL cluster (not signed off): 23 passed; failed: gatesim, power, lvs, record; open: ir, drc, levels

With the feed points refreshed from the grid stage, the drop alone was run
again (``--only ir``).

::

    OPEN  ir           0 of 2 items passed, 1156 s
          fail drop/VDD: 6.5706 % (at most 2.5), 46 mV at u_tile_se (351.918, 112.12)
          fail drop/VSS: 6.839 % (at most 2.5), 47.9 mV at u_tile_sw (98.01, 111.736)

Figures of the cluster's whole run:

====================================== ==================
Figure                                 Value
====================================== ==================
Setup slack, func, SS                  +48.7 ps
Hold slack, func, FF                   +7.0 ps
Clock latency, SS                      419.2 ps
Clock skew (spine registers)           32.6 ps
Lines and branches covered             99.85% and 99.65%
Mutants caught, all and control        96.7% and 90.0%
Synthesized cells, spine               28,040
Logic cells of all levels              329,112
Power, workload at TT                  621.3 mW
DRC markers beyond a stock block's     912
====================================== ==================

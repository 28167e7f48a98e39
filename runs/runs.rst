====
Runs
====

1 Table of runs
===============

Each row is one layout run of a level, in the order they were made. Slack is
the worst at the slow corner (setup) and at the fast corner (hold), in ps,
from the flow's own reports with 5% derates. Overflow is that of global
routing, DRC the router's markers, and area the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 9 10 24

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - trial placement
     - tile
     - placement
     - +34.9
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - first RTL, 83,440 cells, ideal clocks
   * - trial placement
     - cluster
     - placement
     - +25.1
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - spine of 24,901 cells, ideal clocks
   * - tile B
     - tile
     - routing
     - +11.8
     - 0
     - +6.4
     - 0
     - 0
     - n/a
     - SRAM chains on the tree's nets; spread 75.8 ps (run 03)
   * - tile C
     - tile
     - final
     - +10.0
     - 0
     - +8.0
     - 0
     - 0
     - 11,232
     - estimates by extraction rules; same spread problem
   * - tile E
     - tile
     - final
     - +13.1
     - 0
     - +9.1
     - 0
     - 0
     - n/a
     - SRAM root; slack from the sign-off command's slack check, which
       passed with clocks and electrical
   * - cluster 2
     - cluster
     - final
     - +16.0
     - 0
     - +9.6
     - 0
     - 0
     - n/a
     - on tile E's views; slack from the sign-off command, which passed
       slack, clocks and electrical
   * - release build
     - tile
     - final
     - +10.5
     - 0
     - +9.3
     - 0
     - 0
     - 12,910
     - commit 24688e2, ``make handoff``
   * - release build
     - cluster
     - final
     - +40.7
     - 0
     - +7.5
     - 0
     - 0
     - 5,190
     - commit 24688e2, ``make handoff``
   * - freeze build
     - tile
     - final
     - +15.4
     - 0
     - +8.9
     - 0
     - 0
     - 12,981
     - frozen outline (runs/04), ``make handoff``; the sign-off
       command's whole run read +13.6 and +8.7
   * - freeze build
     - cluster
     - final
     - +51.7
     - 0
     - +7.0
     - 0
     - 0
     - 5,162
     - on the frozen tile's views, with the port buffers (runs/04)
   * - table straps 1.44
     - tile
     - final
     - +4.6
     - 0
     - +8.2
     - 3
     - 0
     - 13,059
     - M5 pair every 1.44 um over the table macros (runs/06); drop 0.78%
   * - tile M7 2.7
     - cluster
     - final
     - +24.4
     - 0
     - +7.5
     - 0
     - 0
     - 5,168
     - M7 every 2.7 um over the tiles (runs/06); drop 1.12% and 1.32%
   * - tile M7 2.7, mesh 2 um
     - cluster
     - final
     - +10.5
     - 0
     - +9.4
     - 2
     - 0
     - 5,192
     - also M8 and M9 at 2 um every 6.25 um (runs/06); drop 1.00% and 1.07%
   * - 1.0 release build
     - tile
     - final
     - +7.1
     - 0
     - +9.5
     - 1
     - 0
     - 13,057
     - commit 0b0f21b, table straps a pair every 0.72 um (runs/07); the
       sign-off run read +10.5 and +9.7
   * - 1.0 release build
     - cluster
     - final
     - +25.4
     - 0
     - +7.1
     - 0
     - 0
     - 5,157
     - commit 0b0f21b (runs/07); the sign-off run read +32.8 and +8.8
   * - tile M5 2.16
     - tile
     - final
     - +12.7
     - 0
     - +8.0
     - 3
     - 0
     - 13,004
     - after the release: M5 columns every 2.16 um, table straps 0.216 um
       (runs/06); drop 0.32% and 0.29%
   * - tile M5 2.16
     - cluster
     - final
     - +19.5
     - 0
     - +8.6
     - 0
     - 0
     - 5,177
     - on the views of the tile above (runs/06); not signed off
   * - 1.1 release build
     - tile
     - final
     - +9.6
     - 0
     - +9.7
     - 2
     - 0
     - 13,019
     - commit af6e871: plain vias on the table straps, hold cells for hold
       repair alone (runs/08); the sign-off run read +13.8 and +9.5
   * - 1.1 release build
     - cluster
     - final
     - +31.7
     - 0
     - +6.9
     - 0
     - 0
     - 5,138
     - commit af6e871 (runs/08); the sign-off run read +29.7 and +6.7
   * - ECO 1
     - cluster
     - final
     - +31.7
     - 0
     - +10.3
     - n/a
     - 0
     - 5,141
     - the APB slave's cones on the routed 1.1 cluster, 141 cells added and
       95 removed (runs/09); release 1.2 build of commit 77a9fda, whose
       sign-off run read +30.8 and +12.6
   * - ECO 2
     - tile
     - final
     - +9.6
     - 0
     - +9.7
     - n/a
     - 0
     - 13,019
     - three SRAM clock buffers from low to regular Vt on the routed 1.1
       tile, no cell moved and no net rerouted; skew within the tile 54.5
       ps at SS, from 60.9 (runs/10)
   * - release 1.3
     - both
     - sign-off
     - +9.6
     - 0
     - +9.7
     - n/a
     - 0
     - 13,019 and 5,141
     - one make signoff of commit 007d6a5 from a clean checkout: SIGNOFF
       PASS at all five configurations, release bars on the three of 1.3,
       every own check passed; flat slack (runs/13)
   * - release 2.0
     - both
     - sign-off
     - +13.9
     - 0
     - +6.6
     - n/a
     - 0
     - 13,065 and 5,250
     - development build of 5b225a1 with spares and the new chain sizing:
       SIGNOFF PASS at both levels, sign-off slack +20.6/+8.6 (tile) and
       +43.6/+6.8 (cluster); flat slack; the clean release build of
       5b225a1 then passed with the release bars (runs/14)
   * - ECO 3, whole reroute
     - cluster
     - final
     - +3.7
     - 0
     - n/a
     - n/a
     - 0
     - 5,250
     - 13 spares, every changed net routed again on M2 and M3; sign-off
       frozen failed on V3 to M7, which 15 nets of 2.0 lost (runs/15)
   * - ECO 3, AO32 multiplexers
     - cluster
     - final
     - -4.8
     - -4.8
     - n/a
     - n/a
     - 0
     - 5,250
     - start nets keep their wiring, branches cut and added on M1 to M3;
       frozen passed; the low count bits missed at SS (runs/15)
   * - ECO 3
     - cluster
     - final
     - +15.5
     - 0
     - +6.6
     - n/a
     - 0
     - 5,250
     - 15 spares, 35 nets on M1 to M3, AOI22 and inverter for bits 2 and 3;
       SIGNOFF PASS cluster-eco3 (30 passed), sign-off slack +25.0/+6.8,
       flat slack +13.9/+6.6 (runs/15)

2 Records
=========

- ``01_trial_synthesis.rst``: cell counts and the lane count.
- ``02_throughput.rst``: the sustained workload below 8 events a cycle.
- ``03_clock_tree.rst``: the SRAM clock lead and the tile's skew.
- ``04_rtl_freeze.rst``: RTL freeze, the tile outline, port buffers and the
  flat timing of both levels.
- ``05_first_signoff.rst``: the first whole sign-off runs of both levels.
- ``06_grid_closure.rst``: kit DRC at the fakerams and the static drop at
  both levels.
- ``07_release.rst``: the release build of 1.0.
- ``08_release_1_1.rst``: kit DRC at the table macros, the cluster's setup
  figure, the reset inputs, flat timing in shift mode and the release build
  of 1.1.
- ``09_eco_apb.rst``: the APB access-phase ECO on the routed cluster.
- ``10_eco_skew.rst``: the clock ECO on the routed tile and release 1.3.
- ``11_sram_chain_drift.rst``: why the routed repair left two SRAM clock
  chains outside their lead band.
- ``12_ci_time.rst``: the time of each part of CI, and its new order.
- ``13_release_1_3.rst``: the release build of 1.3, which signed it off.
- ``14_release_2_0.rst``: the first build of release 2.0, with spares and
  the new SRAM clock chain sizing.
- ``15_eco3_release_2_1.rst``: ECO 3, the metal-only fix of release 2.1 on
  the spares, and its release build.
- ``16_release_2_2.rst``: release 2.2, a new layout of both levels with the
  mends of the reset ports, the lane pauses and the APB assertion, and its
  sign-off runs.
- ``17_bench_2_2.rst``: the CI failure of release 2.2's landing, the new
  tests and bench runs at other ``LANES`` settings, and the sign-off of both
  levels repeated on that bench.
- ``cluster-eco3.png``: the layout picture of the ECO's cluster, which the
  make target of the picture writes.
- ``clock_budget.rst``, ``clock_budget_1_3.rst``: the clock budget sheets of
  releases 2.0 and 1.3 per tile instance, generated (that of 1.1 stands at
  commit 007d6a5).
- ``signoff_excerpts.rst``: excerpts of the sign-off reports.
- ``signoff.csv``: the figures that the sign-off command recorded.

The figures rest on the fakeram views, which have a typical corner only, so
every path through a macro is an estimate.

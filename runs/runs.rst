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

2 Records
=========

- ``01_trial_synthesis.rst``: cell counts and the lane count.
- ``02_throughput.rst``: the sustained workload below 8 events a cycle.
- ``03_clock_tree.rst``: the SRAM clock lead and the tile's skew.
- ``04_rtl_freeze.rst``: RTL freeze, the tile outline, port buffers and the
  flat timing of both levels.
- ``05_first_signoff.rst``: the first whole sign-off runs of both levels.
- ``clock_budget.rst``: the clock budget sheet per tile instance, generated.
- ``signoff_excerpts.rst``: excerpts of the sign-off reports.
- ``signoff.csv``: the figures that the sign-off command recorded.

The figures rest on the fakeram views, which have a typical corner only, so
every path through a macro is an estimate.

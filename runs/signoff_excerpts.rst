==========================
Sign-off report excerpts
==========================

1 Function checks
=================

The bench and mutant checks of the sign-off command were run with ``--only``
on the RTL of commits 59341fa (bench) and 873e6a1 (mutants).

::

    cluster  PASS  bench        15 of 15 items passed, 121 s
             figures: bench_updates_per_cycle=8 bench_events_per_cycle=8.003
                      bench_step_cycles=606.5 bench_cycles=3056
    cluster  PASS  mutants      2 of 2 items passed, 1213 s
    tile     PASS  mutants      2 of 2 items passed, 594 s

2 Early checks
==============

The early checks ran on the placed DEFs of the build of commit 24688e2.

::

    tile     PASS  exceptions   3 of 3 items passed
             PASS  constrained  19 of 19 items passed
             PASS  sdc          20 of 20 items passed
             figures: timed_endpoints=59730 exceptions=2 excepted_endpoints=0
    cluster  PASS  exceptions   3 of 3 items passed
             PASS  constrained  19 of 19 items passed
             PASS  sdc          21 of 21 items passed
             figures: timed_endpoints=28642 exceptions=18 excepted_endpoints=352

3 Timing of the routed levels
=============================

Slack, clocks and electrical ran on routed layouts. The tile is run E of
runs/runs.rst, whose netlist equals that of commit 24688e2. The cluster is
the build of commit 24688e2.

::

    tile     PASS  electrical   13 of 13 items passed
             PASS  slack        36 of 36 items passed
             PASS  clocks       10 of 10 items passed
             figures: period_ns=0.833 setup_slack_ns=0.013089 hold_slack_ns=0.009144
    cluster  FAIL  electrical   12 of 13 items passed
                   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
             PASS  slack        36 of 36 items passed

No whole sign-off run has been made at either level.

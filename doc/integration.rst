==================================
Darmstadtium-NPE integration notes
==================================

1 Placement in the chip
=======================

The cluster is a hard macro of about 400 x 455 um. Ingress and egress pins
sit on the south edge, to face the adjacent router, with ``clk`` at the
south center. APB, ``pclk``, ``presetn``, the step barrier and scan sit on
the north edge. Signals use M1 to M7. VDD and VSS are carried on M8 and M9
and are fed from the bump array, taken as a 16 um bump for each rail every
50 um in both directions. A 30 x 40 um keep-out in the north half of the
spine is left free on M1 to M7 for the cluster's thermal sensor and process
monitor.

2 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous. ``rst_n`` and ``presetn`` are
asynchronous, active low, and synchronized inside the cluster, so each must
stay low for at least four cycles of its clock with the clock running.
After ``rst_n`` rises the cluster clears its rings for 256 cycles and then
raises ``ingress_ready``. Scan shift runs both clocks at 100 MHz with
``scan_en`` high.

3 Chip rules
============

The event carries no step number, so the sequencer and the router keep
these rules for every cluster.

1. Every event of the step-s spikes is accepted by its cluster by the third
   rising edge of ``clk`` after the one at which the cluster samples
   ``step_req`` high for step s + 1. A sequencer that raises ``step_req``
   only after all of them have been accepted keeps this rule with margin.
2. No event of a step-(s + 1) spike is presented before the fourth rising
   edge of ``clk`` after the one at which the cluster samples ``step_req``
   high for step s + 1.
3. After a core reset of a cluster the sequencer abandons the step in
   progress there, drops that cluster's ``step_req`` and keeps it low until
   software has loaded the cluster and set ``CTRL.RUN``.
4. Software loads tables, parameters and state only while ``STATUS.BUSY``
   is clear, and sets ``CTRL.RUN`` after loading.

4 Loading sequence
==================

After reset, software waits for ``STATUS.CLEARING`` to clear, loads the
tables with broadcast window writes to ``0x2400 + j``, the population
parameters with broadcast writes, and the state banks with the fill command
followed by individual state writes. It then writes ``CTRL`` with RUN and
the cluster ID, and loads ``STEP`` if the first step is not 1.

=========================
Design review of the plan
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. Each finding below held for the plan as
then written. The specification was corrected, and each finding names the
test or run that covers it. The runs are those of the cluster testbench
(``+test=NAME``) and of the layout flow.

2 Findings
==========

The first review gave the findings R1 to R12. A second review of the plan
gave S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight events a beat spread uniformly put five or more into one tile
       in 10.9% of beats. A compactor that needs a second cycle for such a
       beat delivers only 7.2 events a cycle.
     - high
     - Tile queues take every event of a beat in one cycle and drain four
       a cycle. Lane queues take up to four. Ready drops only near full.
     - ``workload`` (8 events a cycle), ``uneven``
   * - R2
     - An event of a spike sent just before ``step_ack`` reaches a cluster
       after it started step s + 1 and acts one step late, undetectably.
     - high
     - Chip rule 1: ``step_req`` for s + 1 waits until every step-s event
       has been accepted. Stated in the integration notes.
     - ``late`` (delaying router model, checked at every boundary)
   * - R3
     - Weights 0x9000 and 0x8000 into one field wrap to 0x1000.
     - high
     - Saturating adds in delivery and into gE and gI, with counters.
     - ``saturation`` (both orders)
   * - R4
     - Updates counted only while lanes update hide the barrier overhead of
       about 30 cycles a step.
     - medium
     - Ingress stays open during the drain, and the bench reports updates
       per updating cycle, events over whole steps and the step length.
     - ``workload`` figures, recorded in the README
   * - R5
     - A core reset with ``step_req`` held high starts a step with reset
       parameters. So does a request raised before loading.
     - high
     - ``CTRL.RUN`` cleared by core reset, and the barrier armed only once
       RUN is set and ``step_req`` is seen low. The step number is loadable.
     - ``core_reset``
   * - R6
     - The kit's SRAM models OR a write into the word and drive unknown
       data while the enable is low, so clears and adds go wrong.
     - high
     - The project's own overwrite model of each macro at both levels, and
       read data captured in the cycle after the read.
     - all runs on RTL and netlists, ``clear`` (ring read back after clear)
   * - R7
     - With every neuron of a tile firing and ``egress_ready`` stalled,
       spikes overflow and are lost while ``step_ack`` still rises.
     - high
     - ``spike_ready`` with skid buffers sized for the round trip, and lanes
       stopping only between neurons.
     - ``backpressure``
   * - R8
     - A window read outlives a ``presetn`` pulse, and the first access
       after the reset receives its data.
     - medium
     - Each tile access carries a tag that an APB reset advances, and stale
       responses are discarded.
     - ``apb_reset``
   * - R9
     - Spine flops balanced to the tile clock pins see the tile's 250 ps
       insertion as skew at every tile port, beyond 120 ps, and need hold
       padding beyond the spine's area share.
     - high
     - The spine balances its flops to each tile's flops, that is to the
       pin arrival plus the published insertion.
     - flat timing across both levels at SS and FF, hierarchy skew script
   * - R10
     - Every fakeram input needs 50 ps of hold. Over 1,500 inputs a tile at
       three to five buffers each reach 4 to 6.5% of the cell area.
     - high
     - SRAM clock pins lead their driving flops by 30 to 40 ps within the
       60 ps spread, and the kit's hold delay cells are allowed.
     - hold-buffer area script on the routed tile, tile skew report
   * - R11
     - A lane's macro column is 216 um tall at any lane count, so two or
       three lanes give a cluster aspect of 1.32 to 1.99.
     - medium
     - Each lane's stack folds into two columns below four lanes.
     - floorplan check script (cluster aspect at the chosen ``LANES``)
   * - R12
     - With one feed point a bump, a split of 1% and 2% leaves the spine
       over its share before any logic.
     - medium
     - Feed points across each bump's pad, and 0.5% in the tile and 2.5%
       in the spine.
     - sign-off ``ir`` check at both levels
   * - S1
     - A delay-1 event queued when the step advances cannot be told from
       new-step events. Stamped in the tile it lands in the wrong slot, and
       an early lane start reads the slot before the event is written.
     - high
     - The spine stamps the absolute slot at acceptance, and a step marker
       travels in order through every queue. A lane is ready only when its
       marker has left its queue and earlier writes are done.
     - ``late``, ``basic``
   * - S2
     - The cycle from which accepted beats take the new step number was not
       defined, so a legal event from a faster cluster could act a step
       early.
     - high
     - Beats accepted from the fourth edge after ``step_req`` is sampled
       high take the new step. Chip rule 2 forbids new-step events before
       that edge.
     - ``late`` (new-step events from the earliest legal edge), ``latency``
   * - S3
     - A core reset during a step leaves the barrier waiting for
       ``step_req`` to fall and the sequencer waiting for ``step_ack``.
     - high
     - Chip rule 3: after a cluster's core reset the sequencer abandons the
       step and keeps ``step_req`` low until RUN is set.
     - ``core_reset``
   * - S4
     - With the capture cycle, events A, B, A (B on the other bank) let the
       second A read the word before the first A's sum is written, losing a
       weight.
     - high
     - Every event is compared with every older unwritten update to its
       word, delayed writes included, and takes the newest sum. The capture
       cycle is in the latency table.
     - ``clear`` (A-A, A-B-A and A-B-C-A patterns)
   * - S5
     - A window access to a state word during a step has no free SRAM cycle
       and no defined outcome.
     - medium
     - State, table and ring accesses are refused with an error while a
       lane is busy, and the spine starts no step while an access is
       outstanding.
     - ``window``

3 Note on the lane count
========================

At ``LANES = 5`` a lane cannot own 256 neurons, because the 12-bit target
addresses 4,096 neurons a cluster. The event format takes precedence and the
specification states it. The ingress also caps delivered events at eight a
cycle at any lane count.

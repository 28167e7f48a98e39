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

3 Review of the changes for release 2.0
=======================================

The spare cells of section 8.3 and the sizing of the SRAM clock chains in
section 9.1 were reviewed in the same way before any flow script changed,
against the requirements and the changed sections alone, with the layout
figures of release 1.x that the changes rest on. The findings P1 to P8
concern the spares and C1 to C7 the chains. The sections were corrected as
the table says. The runs named in the last column are those of the release
2.0 layout flow. Where a finding changed again after the first build of
release 2.0, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A uniform grid of 16 groups holds ECO 1's 57 AO32 gates only across
       15 groups in all 8 rows, up to 400 um from the APB slave at the
       north edge.
     - high
     - Control groups with twice the inverters and AO32 gates, 8 of them
       north of the sensor keep-out, hold ECO 1 within about 35 um of the
       spine's control logic.
     - the spare list of the routed cluster, counted by region
   * - P2
     - The tile held 48 inverters and 48 AO32 gates, 16 of each in its
       band, not as many as ECO 1 used.
     - high
     - 8 control groups in the band, 27.7 um apart, and a table of what
       each region holds.
     - the spare list of the routed tile, counted by region
   * - P3
     - Plain spare flops cannot join a scan chain, so a fix that used one
       would leave a flop out of scan. The clock for a used spare flop was
       not named.
     - high
     - Spare flops are the kit's scan flop with every input tied, joined to
       a chain by the fix. The fix clocks it from an ungated leaf of its
       logic's clock.
     - the spare list; the scan shift simulations with spares in place
   * - P4
     - One tie cell drove all 51 inputs of a group, about 30 fF, and
       repair could buffer the tie net.
     - medium
     - Each tie cell drives at most 14 inputs, and tie nets are not
       buffered.
     - the flow's electrical report and the sign-off ``electrical`` check
   * - P5
     - The plan did not say what becomes of the cells that a metal-only fix
       removes; inputs left open would fail LVS.
     - medium
     - Such a cell keeps its inputs on their nets or tied low, loses only
       its output, and joins the list of spares.
     - the next fix's LVS
   * - P6
     - The requirements ask that every cell serve the function, and spares
       serve none.
     - medium
     - The requirement binds the RTL. Spares are layout cells outside it,
       stated so in section 8.3.
     - section 8.3
   * - P7
     - The leakage rested on a state average, not on the inputs held low.
     - low
     - The figure is marked as an estimate. The reviewer's rounding point
       did not hold, since the figures came from unrounded group leakage.
     - the sign-off ``power`` check with spares
   * - P8
     - The spares' area would take the tile's utilization past 63% as the
       floorplan counts it.
     - low
     - The 63% is counted on the frozen scan netlist without spares, and
       the floorplan check gives both figures.
     - the floorplan check
   * - C1
     - An SRAM whose launching registers arrive more than 23 ps before the
       latest flop has no arrival that meets both bounds, and the rounds
       would never end.
     - high
     - The stage derives each range first and stops on an empty one with
       the SRAM's name. It fails after six rounds. The first build of
       release 2.0 stopped so at 54 ps, and the spread limit became 56 ps.
     - the routed tile's stage log, 16 ranges
   * - C2
     - Resizing first buffers changes the shared root's load, so rounds
       could feed on themselves.
     - high
     - The first buffer of each chain keeps its cell. Only later buffers
       are sized, in size and Vt.
     - the routed tile's stage log, root arrival in each round
   * - C3
     - The lead counts to the mean of the launching registers, while hold is
       checked at each input.
     - medium
     - No change. The lead sets the number of hold buffers. Hold is
       repaired at each input and signed off at FF, as section 9.1 now
       says.
     - sign-off ``slack`` hold at FF
   * - C4
     - The 30 to 40 ps lead does not by itself cover the 50 ps macro hold
       with 8 ps uncertainty.
     - medium
     - No change to the band. Repair pads the rest, and the hold cells'
       share (1.03% in release 1.1) is checked against 7%. The final stage
       reports the leads at FF.
     - ``make check-cells``; the final stage's FF leads
   * - C5
     - After the rounds, repair and routing can still move a chain, and
       only the spread was to be checked. A script that skips pins without
       an arrival would pass a broken chain.
     - medium
     - The final stage checks every lead and the spread, and requires an
       arrival at exactly 16 SRAM clock pins and every flop but the spares.
     - the final stage's check, which failed on the routed tiles of release
       1.1 (two leads out, 60.9 ps) and 1.3 (54.5 ps against 54)
   * - C6
     - The 6 ps margin was not derived.
     - medium
     - Section 9.1 derives the margin, now 4 ps, from the cluster's slew at
       the tile pin and the difference between extractions. A later spare
       flop repeats the check instead.
     - the flat skew check against sign-off's ``clocks`` check
   * - C7
     - A fix that hangs a spare flop on a leaf net can push the spread past
       54 ps.
     - low
     - A fix's own run repeats the spread check.
     - the next fix's run

4 Review of the ECO of release 2.1
==================================

The read restart of ``DROPS``, the revision field of ``ID`` and the plan of
the metal-only ECO (interface, sections 3 and 3.1; specification, sections
8.3 and 8.4) were reviewed against the requirements and those sections alone,
after a first trial of the ECO's edits and before its layout script took its
final form. The findings E1 to E12 and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new term of ``rdata_q[4]`` sits after the logic that the
       specification's synchronous reset of every ``clk`` register would
       act in, so a read of ``ID`` in DECODE during a core reset would load
       1 where the RTL loads 0.
     - high
     - No fault in the design: the request and response data registers of
       the core have no reset in the RTL, so gates and RTL agree in every
       state. Section 7.1 of the specification, which said every ``clk``
       register resets, now names the control registers alone.
     - equivalence of the ECO's netlist with the patched RTL
   * - E2
     - If the ``drops_q`` flops sat behind a clock gate enabled only by a
       drop or a write, a clear in an idle cycle would not restart the
       count.
     - medium
     - No fault: the spine has no clock gate, and ``drops_q`` is on ungated
       leaves of ``clk``. Section 8.4 says so.
     - the run ``latency,drops_restart`` on the ECO's netlist; equivalence
   * - E3
     - A ``drop_count_q`` that held its value between beats would be loaded
       again at a clear and counted twice.
     - medium
     - No fault: ``drop_count_q`` is loaded in every cycle and is 0 after a
       cycle without an accepted beat. Section 8.4 says so.
     - the run ``drops_restart``, whose traffic has idle gaps
   * - E4
     - Routing the 15 changed nets of release 2.0 again from nothing
       re-creates wiring that they had on V3 to M7 on M1 to M3, and the
       layer check of V3 up fails.
     - medium
     - The nets of release 2.0 keep their wiring. A branch to a lost pin is
       cut out below V3 and the rest stays as a stub, and a gained pin is
       reached by a branch from the nearest segment of the net on M2 or M3.
       Only nets that lie within M1 to M3 are routed again whole.
     - the sign-off ``frozen`` check of V3 to Pad; the ECO's wiring check,
       in which dead ends stand only on the three cut nets
   * - E5
     - The routing session holds only the nets within 15 um of the change,
       so a detour beyond that could short a net that it does not see.
     - medium
     - The whole spliced layout is checked by the router's DRC over the die,
       and each changed net is checked to be one piece of metal.
     - the ECO's final DRC report (0); sign-off ``drc`` and ``lvs``
   * - E6
     - The layer set counts M1 as changed although pins are reached by V1
       from M2.
     - medium
     - M1 changes because every new via from M1 to M2 has its enclosure on
       M1, and the cut branches lose such vias. The set stays M1, V1, M2,
       V2 and M3, five masks, and section 8.4 gives the reason.
     - the ECO record's list of changed layers; sign-off ``frozen``
   * - E7
     - The plan named no test of the new outcomes, no bench change for the
       new ``ID`` value and no run of the ECO's netlist.
     - medium
     - The bench patch adds the test ``drops_restart`` (run with
       ``latency``), re-reads of ``DROPS`` in ``window_rules`` and
       ``apb_protocol`` (saturated count, refused access, dropped
       ``apb_psel``) and the ``ID`` check. The sign-off runs the bench on the
       patched RTL, its synthesized netlist and the ECO's netlist, with
       equivalence, mutants and coverage. An APB reset during a read of
       ``DROPS`` was not tested in release 2.1. The bench of release 2.2
       tests it in ``apb_reset_drops``.
     - the ECO's sign-off configuration; CI
   * - E8
     - A debugger or driver that reads ``DROPS`` twice, or takes the
       difference of two reads, gets wrong figures on release 2.1.
     - medium
     - The register table says that a read restarts the count, and section
       3.1 that every read does, a debugger's too.
     - interface, section 3
   * - E9
     - A driver of release 2.0 that compares the whole ``ID`` word, or takes
       ``LANES`` from bits 7:0, misreads release 2.1.
     - medium
     - Section 3 states that software identifies the part by bits 31:8 and
       takes ``LANES`` from bits 3:0, bits 7:4 having read 0 before.
     - the bench's ``ID`` check in every run
   * - E10
     - With only ``TIELOx1`` in the groups, the plan did not say how an
       ``AO32x1`` row gets a logic 1 on its unused inputs, nor the polarity
       of the two reset nets.
     - low
     - Section 8.4 gives each row's pin connections: unused inputs of a
       term share its other input, and the nets' polarities are named.
     - equivalence of the ECO's netlist with the patched RTL
   * - E11
     - A DECODE state held for two cycles would restart the count twice and
       lose the drops added in between.
     - low
     - DECODE always leaves after one cycle. An assertion in the patched
       core registers checks it in every run.
     - every bench run on the patched RTL
   * - E12
     - The spare groups were not numbered, and the plan gave no slack for
       the new paths.
     - low
     - Section 8.3's group table gives the numbers, and section 8.4 the
       ECO's slack on the new paths.
     - the ECO's timing run and sign-off ``slack``

5 Note on the lane count
========================

At ``LANES = 5`` a lane cannot own 256 neurons, because the 12-bit target
addresses 4,096 neurons a cluster. The event format takes precedence and the
specification states it. The ingress also caps delivered events at eight a
cycle at any lane count.

=====================================
Darmstadtium-NPE cluster verification
=====================================

1 Reference model
=================

The reference model is the package ``npe_model`` in ``model/npe_model.sv``.
Its function ``neuron_update`` carries out the twelve steps of the neuron
update in 64-bit signed integers, so that every shift rounds toward minus
infinity and every clamp acts exactly where the specification places it. The
class ``npe_cluster_model`` holds all that can be read back: the state banks,
ring banks, tables and parameter sets of the four tiles, the tile counters,
the fill word, the staging register and the spine registers ``CTRL``,
``STEP``, ``DROPS`` and ``WIN_ADDR``.

The testbench gives the model every beat that the ingress accepts, stamped
with the step number in force at the accepting edge, and advances the model
by one step at the stamping edge of each request. The step returns the spike
words that the cluster must send in that step, in no particular order. APB
and window accesses go through the model's register and tile decoders, which
predict the read data, ``apb_pslverr`` and the effect of each access.

The model makes three choices where the specification leaves room. Events of
one beat reach a lane in slot order, and the runs never put one ring field
twice into a beat, so ``RING_SAT`` does not depend on that order.
``UPDATE_CYCLES`` grows by two cycles for every index slot of a lane in a
step (512 at ``LANES = 4``, 410 at ``LANES = 5``), the length of an update
in which the lanes never pause. A core reset clears the parameter sets with
the other tile registers and keeps the state banks and tables.

``tb/npe_model_tb.sv`` tests the arithmetic on its own against hand-computed
cases, which cover both receptors, the refractory period, the rounding of
negative products, every clamp and a table entry whose slope exceeds its
sample.

2 Testbench
===========

The top module ``npe_cluster_tb`` instantiates ``npe_cluster`` as ``dut``. The
core clock period comes from ``+period_ns`` (0.833 ns when absent) and the APB
clock runs at 5 ns with a start phase set by ``+seed``. A run is chosen with
``+test=NAME``. Every drive of a port happens on a falling edge of its clock
and every sample on a rising edge, so the bench behaves alike in
event-driven simulators and in Verilator, whose processes resumed on a rising
edge would otherwise act before the flops of that edge.

The bench consists of these parts.

=================== ==========================================================
Part                Function
=================== ==========================================================
Router model        Presents beats, holds each until it moves, and streams
                    random or directed traffic
Sequencer model     Runs the four-phase barrier, raises ``step_req`` only while
                    the barrier is idle and armed, and holds or drops it as a
                    run requires
APB driver          APB3 reads and writes with wait states, abandoned when
                    ``presetn`` falls
Monitor             Feeds accepted beats and step starts to the model and
                    checks the ports at every rising edge
Checkers            Compare spikes per step and every read-back with the model
=================== ==========================================================

The monitor applies these checks in every run.

======================================= ===========================================
Check                                   Rule
======================================= ===========================================
Each spike is one the model predicts    Step, cluster, tile and neuron fields
for the running step, and arrives once  match; no spike outside a step
``step_ack`` rises only after every     ``step_ack`` drops within two edges of
predicted spike has left                ``step_req`` being sampled low
Egress beat held while not taken        ``egress_valid``, keep and data stable
Outputs quiet in core reset and         ``ingress_ready``, ``step_ack`` and
clearing                                ``egress_valid`` low from the fourth
                                        ``clk`` edge after ``rst_n`` falls, or
                                        after time 0, and no beat taken there;
                                        ``ingress_ready`` returns no earlier than
                                        256 cycles after the reset ends
``apb_pready`` low during APB reset     From the fourth ``pclk`` edge of the reset
``apb_pready`` only in an access phase  Never high in a setup phase or with
                                        ``apb_psel`` low, and never unknown, while
                                        ``presetn`` is high after a full APB reset
APB transfers counted                   At the end of the run, the setup phases,
                                        and the completions with the abandoned
                                        transfers, each equal the transfers issued
Every checked APB access                Read data and ``apb_pslverr`` as the model
                                        predicts
Watchdog                                60,000 cycles a run
======================================= ===========================================

Every miss is reported with ``$error``, and the last line of a run is
``BENCH PASS`` or ``BENCH FAIL``.

A netlist may start with every register at any value, so the bench judges
nothing before the resets have acted, except the quiet outputs, which must
hold from the fourth ``clk`` edge whatever the registers held. Every core
reset that the bench applies to a running core falls between two ``clk``
edges. Every run starts with both resets,
``presetn`` for at least four ``pclk`` edges as the specification requires.
In the first eight cycles of a core reset a spike is counted only if it
belongs to the running step, and the design's own assertions are switched on
only after both resets have been asserted for eight ``clk`` and four ``pclk``
edges.

3 Test plan
===========

Each run loads only what it needs: the table and parameters by broadcast
window writes, the state by ``FILL`` and a handful of single state writes.
Spikes are compared in every step of every run.

=============== ============================================================ ======================
Run             What it checks                                               Covers
=============== ============================================================ ======================
basic           Five steps of sparse events of every delay, both receptors   3.1, 2.1 to 2.5, 4.3
                and four populations, with neurons at every clamp of the
                update, one exactly at its threshold and a table entry
                whose slope exceeds its sample; state, ring words,
                counters, ``STEP`` and ``DROPS``
workload        A full beat every cycle with uniform targets over five       10, 6.1, R1, R4
                steps; the figures; counters, state and ring words after
saturation      Same-word sums above 0xFFFF in both orders, across beats     4.2, 3.1, R3
                and within one beat; a zero weight into a full field; all
                fields of one word; ``RING_SAT`` and ``COND_SAT`` stopping
                at 2^32 - 1; conductance clamps; in every lane of every
                tile, both conductance clamps at index 0 alone with
                ``COND_SAT`` counted from zero, both clamps of Is, a
                refractory period of 255 steps, and populations 1 and 2
                whose leak conductance sets the table position
late_events     Step-s events up to the edge before the request, 32 of them  4.3, 5.1, 5.3, R2
                into one lane; new-step events from the fourth edge after
                the request; beats at every edge from the request on
core_reset      Core reset during a step with ``step_req`` held and traffic  7.1, 5.2, 5.3, R5
                running; access around the reset and in the first cycle
                after it; clearing time; cleared registers, parameters,
                counters and rings; kept tables and state; requests held
                through the reset or raised before ``RUN`` ignored; core
                resets stepped across the end of an access with a second
                access right behind it, which ends with ``apb_pslverr``;
                core resets in ingress traffic with a beat held across the
                reset and a new beat in the first cycle after it
apb_reset       APB reset during a step with traffic, and during window      7.2, R8
                reads at six points of the handshake, each followed by a
                read in the first cycle after the reset; configuration
                and the running step untouched; APB resets at six points
                of a back-to-back stream of table writes, each followed by
                a write set up in the cycle in which ``presetn`` rises
apb_protocol    Back-to-back reads and writes with ``apb_psel`` held high,   6.4, 7.1, interface
                with one ``WIN_ADDR`` increment for each window access;      1.1, 3, 5
                at least two wait states on every access that crosses to
                ``clk``; window accesses refused during a step without a
                tile access and within eight wait states; accesses during
                a core reset answered in the first access cycle
backpressure    All 2,048 neurons of two tiles fire while ``egress_ready``   6.2, 3.2, R7
                toggles and stops for 300 cycles; no spike lost or
                repeated; ``step_ack`` after the last spike
hazards         Event patterns A A, A B A and A B C A within one beat and    4.1, 4.2, R6
                in back-to-back beats, B and C on the other bank; receptors
                alternating on one group; ring words read before and after
                the lane's clear; events into the next slots while the
                lanes read; in every lane, writes of words of both banks
                whose field 4 holds bit 12, delayed by the lane's fetches;
                ring reads while the delivery still holds events
uneven_beats    Single one-tile beats accepted at once; one-tile beats in    6.1, R1
                rotation at full rate never stall; sustained one-lane and
                one-tile bursts stall and lose nothing; in every lane, a
                beat of three and a beat of four events for that lane
window_rules    Refusals during ``FILL``; a broadcast write that one tile    6.4, 5.2, interface 3
                refuses; holes in both address maps; reserved bits;          to 5
                ``WIN_ADDR`` advancing and wrapping; broadcast read;
                ``DROPS`` counting, replacement and saturation; counters
                counting on from a written value; step number wrap;
                ``STEP`` write while busy; window accesses during a step;
                table reads racing a step request at 16 offsets; ``RUN``
                cleared in a step
latency         Spike spacing against the index schedule; the step in which  6.3, 5.1, 3.2
                an event acts when accepted at the last old edge and at the
                stamping edge; ``step_ack`` after the last spike
=============== ============================================================ ======================

The specification allows two outcomes for a window access while the lanes
update: the tile refuses it, or the spine holds it until the lanes are idle.
The bench accepts either, checks that a refused access has no effect and
leaves ``WIN_ADDR`` unchanged and that a held one acts after the update, and
prints how many of each it saw.

3.1 Resets at the ports
-----------------------

Each reset is applied alone, in traffic, and followed by an access in the
first cycle after it ends, in the runs below. The sign-off bench check runs
them on the RTL, and the sign-off netlist simulation check runs the same bench
on the synthesized and the final netlist.

=========== =========== =================================================== ====================
Reset       Run         What it checks                                      Levels
=========== =========== =================================================== ====================
``rst_n``   core_reset  Reset during a step with ingress traffic and a      RTL, synthesized and
                        window read in flight, ``presetn`` high. A beat     final netlists
                        held across the reset and a beat presented in the
                        first cycle after it are taken no earlier than 256
                        cycles after the reset and land once in their ring
                        words. An APB write in the first ``pclk`` cycle
                        after the reset ends with ``apb_pslverr``.
``presetn`` apb_reset   Reset during a step with ingress traffic, during    RTL, synthesized and
                        window reads and in a back-to-back stream of        final netlists
                        window writes, ``rst_n`` high. The access set up
                        in the first cycle after the reset completes
                        normally, the write cut by the reset lands once or
                        not at all as ``WIN_ADDR`` shows, and the step and
                        configuration are untouched.
=========== =========== =================================================== ====================

The whole sign-off runs of the release build ran these runs on the RTL and,
in the netlist simulation check, on the synthesized and final netlists of
both levels, where all 24 netlist runs of each level passed (runs/07).

The new checks of the access phase, the transfer counts, the back-to-back
count, the wait states, the refusals during a step and a core reset, the
clearing wait of both beats and the first write and ``WIN_ADDR`` after an APB
reset were each seen to fail once on a fault forced into a scratch copy of the
bench. A copy of the APB slave that raises ``apb_pready`` in the setup phase of
a refused access fails the access-phase check at its first access. The checks
that only confirm that a case was reached (a beat held, a write cut,
STATUS.BUSY set) and the check for an unknown ``apb_pready`` were not
shown to fail.

The checks of the lane datapath, the lane queue and the delivery unit are
applied in every lane of every tile. Each lane is a separate instance, and a
fault in one of them shows only in that lane's neurons, ring words and the
counts of its tile.

3.2 APB checks of ECO 1
-----------------------

ECO 1 changes the APB slave (interface, section 1.1). In releases 1.2 and
1.3 its bench was the bench above with a patch of its own; from release 2.0
the slave and the cases below are in the RTL and the bench themselves. The
cases run in two runs. The sign-off command allows no more
than twelve runs, so no run was added. Every run passes on the patched RTL,
and the access-phase check at every edge stays on in the cases that break the
protocol, since the bench never drops ``apb_psel`` in a cycle in which
``apb_pready`` is high.

==== ============ =====================================================================
Case Run          What it checks
==== ============ =====================================================================
4    apb_protocol Writes of ``STEP``, ``WIN_ADDR``, ``CTRL`` and ``DROPS`` during ring
                  clearing end with ``apb_pslverr`` in the first access cycle, and the
                  registers keep their reset values
5    apb_protocol Seven access phases without a setup phase, from idle and right after
                  a completion, each refused with ``apb_pslverr`` after one wait state,
                  with no effect and normal transfers after
6    apb_protocol Window writes with ``apb_psel`` dropped after 0 to 7 access cycles,
                  each followed by a ``WIN_ADDR`` read set up while the slave is busy;
                  ``WIN_ADDR`` advances once a write and the table entries are read
                  back; a dropped ``STEP`` write, window read and ``DROPS`` write, and a
                  back-to-back write dropped after its setup phase
8    apb_reset    Window writes set up one to four edges after ``presetn`` rises, each
                  completed without error, landing once, with at most two wait states
                  more than the same write from idle (7, 6, 5 and 5 against 5)
==== ============ =====================================================================

At the end of each run, setup phases must equal transfers and dropped
transfers, and completions must equal transfers and refused access phases.
On the RTL of release 1.1, apb_protocol fails with 24 errors in cases 5 and
6, and apb_reset passes, since the old slave also took such a transfer in its
access phase. The case 8 checks failed on scratch copies whose setup record
was cleared in reset or whose reset was held three edges longer, the clearing
refusals on a copy that took its ready flag from the core reset, and the end
counts on a bench copy without the new counters. Case 7 is covered by the
existing apb_reset checks and, for a master that leaves the bus as ``presetn``
falls, by apb_ready_reset (section 3.6). A second drop while the slave is
still busy and an access phase without a setup phase while it is busy are not
tested. A drop in the cycle in which ``apb_pready`` is high is run only as the
failing case of section 3.6.

3.3 Checks of ECO 2
-------------------

ECO 2 changes the threshold voltage of three clock buffers in the routed tile
and no logic, so it has no bench patch. Its make targets are those of commit
007d6a5. Its tile netlist is proved equal to the
frozen RTL (``make skew-equiv``), and the sign-off command runs the bench on
it and on its synthesized netlist. The changed cells are held to the
configuration's ``[frozen]`` exceptions by ``scripts/check_frozen.py``, and
the skew within each tile and across the hierarchy is measured by flat timing
of the cluster with the new tiles (``make skew-clocks``), against the same
limits as in release 1.1.

3.4 Checks of release 2.0
-------------------------

Release 2.0 adds spare cells at both levels and sizes the tile's SRAM clock
chains anew. ``scripts/spare_list.py`` lists every spare of a final layout
for the hand-off and fails unless it finds the plan's count (448 in a tile,
540 in the spine); it fails on a layout without spares
(``make spare-list-case``). The scan shift check and the floorplan check
leave the spare flops out of the chains they expect, since the plan keeps
them out. The final stage of the tile fails if an SRAM lead lies outside 30
to 40 ps or the spread of flops and SRAM clock pins exceeds 56 ps at SS
(``flow/common/sram_clocks.tcl``); on the routed tile of release 1.1 it
failed with two leads out and 60.9 ps. Equivalence, LVS and the sign-off
command's structural checks read the netlists with the spares in.

3.5 Drop count restart
----------------------

The test ``drops_restart`` checks the restart of ``DROPS`` by a read
(interface, section 3.1). Ingress drops events in almost every cycle, three
in four of them with delay 0, while software samples and restarts ``DROPS``
150 times and once more after the traffic. Software takes REV from ``ID``
and restarts the count as its release allows, by the read alone from REV 1
on and by a read and a write of 0 before. The samples must add up to the
drops that the bench counted, and their running sum may never exceed that
count. The test runs in the run ``latency,drops_restart,lane_cadence``. The
bench also expects ``ID`` to read REV 2 (``+rev`` sets another), reads
``DROPS`` again after each of its reads in ``window_rules`` (a saturated count
included) and in ``apb_protocol`` (a read refused without a setup phase
leaves the count, a read abandoned by a dropped ``apb_psel`` restarts it), and
the core registers assert that DECODE lasts one cycle. An APB reset during a
read of ``DROPS`` is tested by ``apb_reset_drops`` (section 3.8).

Release 2.1 made this change by a metal-only ECO and ran the test through
the ECO's patch of the bench. Its failing case on the RTL of release 2.0
(``make eco-drops-case``: 151 samples added up to 19,837 of 39,384 drops)
and the ECO's layer and spare checks run at commit d7458c1.

3.6 Reset ports, lane cadence and the APB ready check
-----------------------------------------------------

Three tests check the reset of the ports (specification, section 7.1), the
lane schedule (section 3.2) with ``UPDATE_CYCLES`` (section 10), and interface
case 7. The sign-off command allows twelve runs, so each test joins an
existing run, as the following table gives.

=============== ====================================== ==========================================
Test            Run                                    What it checks
=============== ====================================== ==========================================
reset_ports     ``core_reset,reset_ports``             Core resets with ``step_ack`` held high
                                                       by ``step_req``, with a spike held at the
                                                       egress by ``egress_ready`` low, and with
                                                       a new beat offered in every cycle, each
                                                       falling between two ``clk`` edges; the
                                                       quiet outputs from the fourth edge; a
                                                       bring-up and a step after them
lane_cadence    ``latency,drops_restart,lane_cadence`` Steps with no spike, with a spike at
                                                       every eighth index of lane 0 of tile 0,
                                                       with every index of one lane of tile 1
                                                       firing, and the last with
                                                       ``egress_ready`` low for 300 cycles; step
                                                       lengths, spike spacing and the growth of
                                                       ``UPDATE_CYCLES``
apb_ready_reset ``apb_reset,apb_ready_reset``          Reads of ``CTRL`` and ``STEP`` in which
                                                       ``presetn`` falls 1.0 ns, less than a
                                                       quarter of a ``pclk`` period, before the
                                                       edge at which ``apb_pready`` rises, and
                                                       the master drops ``apb_psel`` and
                                                       ``apb_penable`` at once; a read after the
                                                       reset
=============== ====================================== ==========================================

A lane runs ceil(1,024 / ``LANES``) index slots a step, at most 256, which
gives 256 at ``LANES`` 2 to 4 and 205 at ``LANES = 5``. A step in which the
lanes never pause lasts two edges a slot and 35 more from the request edge to
the acknowledge edge, a fixed part measured once at ``LANES = 4`` (547 - 512
edges) and expected at every setting. ``step_ack`` comes no earlier than two
edges after the last spike leaves the egress, so a step whose last index
fires can end on that spike. The bench therefore expects the larger of the
``UPDATE_CYCLES`` growth plus 35 and the last spike's edge plus 2. Spikes of
one lane must leave exactly two cycles apart for every index between them,
the steps with one spike every eight indexes and with none must be equally
long, and ``UPDATE_CYCLES`` must grow by two cycles a slot in every step but
the one with the egress stopped. There it must also count the pause, which is
the delay of the last index's spike against the same step without the stop.
For the lane that fires at every index, tile 1 is filled with V just above
threshold and an inhibitory conductance. The update pulls V below threshold in
every lane but the firing one, whose table entry 0 is zero, so that its V
stays where it is. Every neuron of these runs keeps a conductance that reads
table entry 0 alone, so that entry and population 0 are all that the runs
load.

``make lane-cadence`` runs lane_cadence at ``LANES`` 2, 4 and 5, each on a
copy of ``rtl/`` whose package alone has ``LANES`` changed, and fails if any
run fails. ``make apb-ready-case`` runs apb_ready_reset with
``+apb_ready_bad``, in which the master leaves the bus at the same moment
with ``presetn`` high. It passes only if the run fails on the cluster's
assertion that ``apb_pready`` is high only in an access phase.

Every test fails on the RTL of commit 6bcb39c and passes on the RTL with the
mends of the reset ports, the spike banks, ``UPDATE_CYCLES`` and the
assertion. The following table compares them at ``LANES = 4`` unless given.

=================================== ============================= =============================
Check                               6bcb39c                       With the mends
=================================== ============================= =============================
Ports at edge +4 of a core reset    ``ingress_ready``,            All low, no beat taken
                                    ``egress_valid`` and
                                    ``step_ack`` high, a beat
                                    taken
Step without spikes                 547 edges, 649 at             547 edges, 445 at
                                    ``LANES = 5``                 ``LANES = 5``
Spike every eighth index            578 edges, spikes 17 cycles   547 edges, 16 cycles apart
                                    apart
Every index of one lane             672 edges, each group of      548 edges, 2 cycles apart
                                    eight indexes in 20 cycles
Egress stopped for 300 cycles       ``UPDATE_CYCLES`` +512 in     ``UPDATE_CYCLES`` +677 in
                                    837 edges                     713 edges
Reads cut by ``presetn``            Access-phase assertion fires  No assertion
=================================== ============================= =============================

3.7 Spike bank drain and delayed ring writes
--------------------------------------------

Two tests check the drain of a spike bank at one spike a cycle (specification,
section 3.2) and the ring writes that wait for a bank port (section 4.2). Each
joins an existing run, as the following table gives.

=========== ============================ ==========================================
Test        Run                          What it checks
=========== ============================ ==========================================
spike_drain ``backpressure,spike_drain`` Four steps, in each of which one tile
                                         fires 124 neurons, every lane at the odd
                                         indexes of its own window. ``egress_ready``
                                         is low for 64 cycles and high for 6, 8 and
                                         10 cycles in turn, so the firing bank
                                         fills, the lanes pause and part of the
                                         backlog leaves back to back. Spikes,
                                         ``UPDATE_CYCLES`` above the model's count
                                         and one fired neuron a tile are checked.
ring_wait   ``hazards,ring_wait``        In one step, bursts of three events a lane
                                         to three words of the ring bank that the
                                         lanes fetch next, in every lane of every
                                         tile, and 1,536 spikes in the step after.
                                         Spikes, counters and two neurons a tile
                                         are checked.
=========== ============================ ==========================================

A bank's head for the cycle after a take is prepared from the row after the
read pointer, and it is used only when the output register takes from the same
bank in two cycles in a row. In spike_drain lane 0 fires at the odd indexes of
0 to 79, and lanes 1 to 3 at those of 80 to 135, 136 to 191 and 192 to 247, so
the lanes of a tile fire in turn from lane 0 up. A higher lane is never taken
before a lower one, so no lane breaks the drain of another. Only odd indexes
fire, so bit 0 of every head is 1. When every index of a lane fires, as in
backpressure, each of the 12 rows holds indexes of one parity, and half of the
rows are never drained with bit 0 set. The first eight or so spikes of a step
leave one at a time while they fill the spine's buffers, so lane 0 has the
longest window. A burst of exactly 12 takes would start the next burst at the
same row, and the release lengths are chosen to avoid that. A full bank holds
10 or 11 spikes, with the lanes paused, when the egress returns. With a count
added to a scratch copy of the bench, every row of every bank of every tile was
taken at least once in the cycle after the row before it with an odd index at
its head, in the test alone and in its run.

A lane fetches the two ring words of a group in two consecutive cycles, every
16 cycles, from the bank that index bit 3 of the group selects. Three events to
three words of that bank, read in consecutive cycles, are written in
consecutive cycles. When the first write meets the first fetch cycle, the
writes take the first three delayed-write entries and each waits at least one
cycle after it is taken, behind the fetch or an older entry. ring_wait sends
each burst to two tiles at once, one beat a cycle, to tiles 0 and 1 and then to
tiles 2 and 3, and the bursts start one cycle later every second group. Over
the 16 groups of a bank every position of the writes against the fetch is met
in every lane. The first burst goes 28 cycles after the request edge. With a
count in a scratch copy of the bench, starts from 24 to 32 made the first three
entries of every lane of every tile hold a bank-0 write that waited. A stream
of events at the full rate does not do so, because the reads and writes of one
bank then alternate in threes, every fetch delays that pattern by two cycles,
and the fetches meet it in the same position for the whole step. Every event
carries a weight of 0xFFFF to a neuron of its own at rest, which fires it, so a
lost write leaves a spike out. A write into the wrong bank also adds its word
to the other bank, which the next events there saturate (``RING_SAT``).

The following table gives the cycles and wall times of the new tests and their
runs on four threads, compilation included.

============================ =========== ========== =============
Run                          Test cycles Run cycles Run wall time
============================ =========== ========== =============
``backpressure,spike_drain`` 12,989      25,934     1.4 to 2.0 s
``hazards,ring_wait``        9,814       38,798     1.6 to 2.4 s
============================ =========== ========== =============

3.8 APB reset in a read of DROPS
--------------------------------

The test apb_reset_drops checks interface case 7 on a read of ``DROPS``, where
the count restarts only if ``clk`` took the read before its own reset, and the
value is then lost with the abandoned transfer (interface, section 3.1). It
joins the run ``apb_reset,apb_ready_reset``, which becomes
``apb_reset,apb_ready_reset,apb_reset_drops``, so the runs stay at twelve.

After a bring-up the test reads ``DROPS`` once from idle, which gives the
wait states of a read (3 with the runs' seed). It then cuts one read at each
offset from 0 to that number. Ingress first drops 11 events plus the offset,
all with delay 0, and the read of ``DROPS`` is set up four cycles after the
last of them. ``presetn`` falls the offset's number of falling ``pclk`` edges
after the setup phase is driven, at offset 0 together with it, and stays low
for five ``pclk`` cycles. The master takes the reset at its next falling edge,
leaves the bus there and stays idle until ``presetn`` rises. Meanwhile ingress
drops five more events. ``DROPS`` is then read normally.
The sweep ends at the last wait state of the first read, because the clocks
drift against each other and a later read may be one edge quicker.

The test checks the following.

=================================== ================================================
Check                               Condition
=================================== ================================================
Value after the reset               The whole count (read not taken) or the drops
                                    since the cut (read taken, value lost), nothing
                                    else
No drop counted twice               A whole count never follows an offset at which
                                    the read was taken, since the core takes the
                                    read at the same point of every transfer
Both outcomes                       At least one offset of each, or the test fails
Read after the reset                Completed without ``apb_pslverr``
APB counts                          The cut read counts as a transfer and an
                                    abandoned one, and the end-of-run balance holds
Spine registers                     ``CTRL``, ``STEP`` and ``DROPS`` as the model
                                    predicts after the sweep
=================================== ================================================

At offset 0 the slave still takes the transfer at the end of its setup phase,
since its reset synchronizer has not yet acted, but ``presetn`` reaches the
``clk`` side through its own two flops before the request does, so the read
is not taken. From offset 1 the core has taken the read before ``presetn``
falls. The following table gives the outcome of each offset.

====== ===================== =========== ================= =========
Offset DROPS after the reset Whole count Drops since cut   Read
====== ===================== =========== ================= =========
0      16                    16          5                 not taken
1      5                     17          5                 taken
2      5                     18          5                 taken
3      5                     19          5                 taken
====== ===================== =========== ================= =========

The same outcomes were seen with ``+seed`` 2, 137, 250, 333, 500, 617, 750,
901 and 999, which move the phase of ``pclk``. Two copies of the RTL fail the
test, and neither is kept. In the first a read of ``DROPS`` leaves the
count, as in release 2.0.
From offset 1 the read after the reset returns every drop so far (33, 51 and
70 against 17 or 5, 18 or 5 and 19 or 5), no offset has the read taken, and
the final ``DROPS`` read gives 0x46 against 0. The second restarts the count
once more when the APB reset reaches ``clk`` after a read of ``DROPS``. There
offset 0 also returns 5 of 16, so no offset leaves the read untaken.

The following table gives the cycles and wall time of the test and its run
on four threads, compilation included.

============================================= =========== ========== =============
Run                                           Test cycles Run cycles Run wall time
============================================= =========== ========== =============
``apb_reset,apb_ready_reset,apb_reset_drops`` 846         17,819     1.3 to 1.5 s
============================================= =========== ========== =============


3.9 Other LANES settings
------------------------

Every run of the bench passes at ``LANES`` 2, 4 and 5. ``make lanes-bench``
runs the twelve runs at 2 and 5, three side by side, on the copies of
``rtl/`` that ``make lane-cadence`` makes, and fails if any run fails. The
checks below take their targets and expected values from ``LANES`` by the
rules of the specification (section 2.1). Neuron n lies in lane n mod
``LANES`` at index n div ``LANES``, a lane runs ceil(1,024 / ``LANES``) index
slots up to 256, and a tile holds the smaller of 1,024 and ``LANES`` times
the slots. An access to a lane that does not exist is unmapped, so the tile
answers with an error and the APB access ends with ``apb_pslverr``
(Darmstadtium-NPE interface, sections 3 and 4).

The following table gives each check that depends on ``LANES``, with the
values that the runs used.

============================================= ============================ ========= ========= =========
Check                                         Rule                         LANES 2   LANES 4   LANES 5
============================================= ============================ ========= ========= =========
latency, last index (tile 3's highest neuron) slots - 1                    255 (511) 255       204
                                                                                     (1,023)   (1,023)
latency, index 0 to the last index            2 (slots - 1) cycles         510       510       408
latency and apb_reset late setups, lane 2     2 mod ``LANES``              0         2         2
workload figures, neurons a tile holds        the smaller of 1,024 and     512       1,024     1,024
                                              ``LANES`` x slots
lane_cadence, step without spikes             2 x slots + 35 edges         547       547       445
============================================= ============================ ========= ========= =========

At ``LANES = 4`` every check keeps its events and expected values, and the
twelve runs print the same lines as before the change. Before it, the late
setups of apb_reset wrote the table of lane 2 at ``LANES = 2``, so every
write ended with ``apb_pslverr``, and latency expected the spike of lane 3 at
index 255 at both other settings. The spacing from index 0 to the last index
is now 510 cycles at ``LANES = 2`` and 408 at ``LANES = 5``, as expected. The
workload gives 4.000 updates a cycle at ``LANES = 2`` and 9.990 at
``LANES = 5``.

The other tests give their neurons as numbers or as an index times ``LANES``
plus a lane. At ``LANES`` 2 and 5 such a neuron can lie in another lane or
index than at ``LANES = 4``, past the last index slot of its lane or beyond
the neurons of the tile. The model predicts those cases too, so the runs
pass, but they do not check the same words as at ``LANES = 4``.

4 Figures
=========

The workload run prints these figures. A request edge is the rising edge that
samples ``step_req`` high while the barrier is idle and armed, and an
acknowledge edge the one that first samples ``step_ack`` high.

======================= =======================================================
Figure                  Definition
======================= =======================================================
``updates_per_cycle``   The neurons of the cluster (4,096 at ``LANES`` 4 and
                        5, 2,048 at ``LANES = 2``) times the number of steps
                        over the largest tile ``UPDATE_CYCLES``, written to 0
                        before the first request and read after the last
                        acknowledge. The count includes the cycles in which
                        the lanes pause.
``events_per_cycle``    Events accepted from the first request edge up to the
                        last acknowledge edge, that edge excluded, over the
                        number of edges in between
``step_cycles``         Mean distance between consecutive request edges
``cycles``              Edges from the first request to the last acknowledge
``firing_rate``         Spikes that left the egress from the first request edge
                        to the last acknowledge edge over the neuron updates
                        (the neurons of the cluster times the number of
                        steps), in percent
``spikes``              The number of those spikes
======================= =======================================================

With the RTL mends the workload gives 8.000 updates a cycle, since the lanes
never pause with ``egress_ready`` high, and a firing rate of 7.300% with
1,495 spikes in five steps.

5 Latency
=========

Several bounds can be checked at the ports without contention. An event
accepted at the third edge after the request acts in the new step, and one
accepted at the fourth edge acts a step later. Two spikes of indexes i and j
leave 2 (i - j) cycles apart within five cycles either way, which follows from
one index every two cycles and the spike path of 1 to 6 edges. ``step_ack``
follows the last spike, and ``ingress_ready`` stays low for the 256 clearing
cycles.

The absolute bounds of section 6.3 are checked only by the RTL's own
assertions: an event in its ring by edge a + 9, a spike in the egress output
register by edge f + 6, and each unit's share of both. So is the tile's answer
to a configuration request within 64 cycles.

6 Running
=========

The files are compiled in this order: ``rtl/npe_pkg.sv``, the other files of
``rtl/`` and ``rtl/models/``, then ``model/npe_model.sv`` and
``tb/npe_cluster_tb.sv``. The RTL instantiates the kit's clock-gate cell. The
sign-off run brings its own model of it, and ``tb/cells/ICGx1_ASAP7_75t_R.sv``
stands in for local simulation.

============================ ==================================================
Run                          Plusargs
============================ ==================================================
Any run                      ``+test=NAME``, optionally ``+seed=N``, then
                             ``+period_ns=0.833``
Model self-test              top ``npe_model_tb`` with ``rtl/npe_pkg.sv``,
                             ``model/npe_model.sv`` and ``tb/npe_model_tb.sv``
============================ ==================================================

The testbench declares its own time unit and the RTL none, so the build is
free of warnings when the simulator's default timescale is set to 1ns/1ps.
Each of the twelve runs takes 2 to 5 s in the four-state simulator on one
thread, compilation included. The largest runs, ``hazards,ring_wait``,
``core_reset,reset_ports``, window_rules, saturation, basic and
``backpressure,spike_drain``, take 25,900 to 38,800 cycles against the
watchdog's 60,000, and apb_protocol takes about 11,300.

7 Surviving mutants
===================

The sign-off mutant check draws 30 mutants over all modules and 20 in the
control logic at each level, and a mutant sits in one instance, so at the
cluster level it changes one lane of one tile. The check passes at both
levels with the present bench.

========= ========= =========== =====
Level     Draw      Caught      Bar
========= ========= =========== =====
cluster   all       29 of 30    26
cluster   control   18 of 20    14
tile      all       29 of 30    26
tile      control   16 of 20    14
========= ========= =========== =====

These counts come from the whole sign-off runs of the release build with
spike_drain, ring_wait and apb_reset_drops (runs/17). Before those tests the
cluster caught 27 of 30 and 18 of 20 in the same draw (runs/16). The draw
depends on the netlist, so each new layout draws other mutants.

The runs now catch the mutants that survived the earlier bench, as follows.

======= ====================================================== ============
Level   Mutant                                                 Caught by
======= ====================================================== ============
cluster Is clamp at -2^23 never taken (``npe_neuron.sv``, 274)  saturation
cluster Population bit 0 of the ``g_leak`` select for G stuck   saturation
        at 0
cluster Hold register of the excitatory clamp flag loading      saturation
        every cycle
cluster Bit 76 of the second delayed-write entry stuck at 0     hazards
tile    Lane queue entry count bit 1 stuck at 0 in an entry     uneven_beats
        enable
tile    Reset of the inhibitory clamp flag held active          saturation
tile    Bit 7 of the refractory output stuck at 0               saturation
cluster Bit 0 of a spike bank's next head stuck at 0            spike_drain
        (``npe_tile_spikes.sv``, 89, tile 3)
cluster Bank bit of a waiting delayed write held at 1 in the    ring_wait
        first, second or third entry (``npe_delivery.sv``,
        311, tile 3, lane 0)
======= ====================================================== ============

The mutants below survive. None of them changes an output under any sequence
that the bench, or the spine around a tile, can apply, so no test reaches
them. The reasons are argued from the RTL, and for the delayed-write entries
also from a count in the bench. None of them is a formal proof.

======= ============================== ==========================================
Level   Mutant                         Why no test reaches it
======= ============================== ==========================================
cluster Load enable of the fourth      A lane holds a bank port for two
        delayed-write entry inverted   consecutive cycles, its excitatory and
        (``npe_delivery.sv``, 345)     inhibitory fetch, a bank with delayed
                                       writes takes no read, and an APB ring
                                       access stops issue before it takes the
                                       port. At most the three updates that read
                                       a bank just before its fetch then wait,
                                       so at most three entries are valid at
                                       once (ring_wait reaches three). The
                                       fourth is taken only when the other three
                                       are valid.
cluster Forwarding from a delayed      The event then waits for the bank port,
        write stuck off                since a bank with delayed writes takes no
        (``npe_delivery.sv``, 149)     read, and reads the written word. The sum
                                       is the same and the event a cycle or two
                                       later, which the lane queue absorbs. The
                                       workload figures do not change.
tile    Input of the stage-4 hold      The register then toggles in every cycle
        register of the inhibitory     in which it does not load, and the stage-6
        clamp flag inverted            register samples it exactly two cycles
        (``npe_neuron.sv``, 237)       after each load, when it holds the right
                                       value again.
both    ``busy`` of the datapath       The lane's gate enable also holds
        stuck at 0                     ``updating``, which stays high until every
        (``npe_neuron.sv``, 48)        issued index has returned and been
                                       written back, so the gate never closes on
                                       a busy pipeline.
tile    Result term of the spike       A registered result is still counted in
        path's empty flag stuck at 1   its lane's in-flight count in that cycle,
        (``npe_tile_spikes.sv``, 188)  so the other terms imply it.
tile    The other three terms of that  The flag then misses spikes held in the
        flag stuck at 1                tile, but the barrier also waits for an
                                       empty egress. A spike held in a tile
                                       moves to its station within a cycle
                                       whenever the egress can take it, so the
                                       egress is never empty while a tile holds
                                       one. With the fault in all four tiles
                                       every run still passes.
tile    Decode-phase enable of the     The registers then load in every cycle
        lane access registers stuck    from decode registers that change only
        at 1 (``npe_tile_cfg.sv``,     with a new request, and the spine sends a
        244)                           tile no request before the response to
                                       the previous one.
cluster Bank bit of the fourth         The fourth entry is never taken, as for
        delayed-write entry held at 1  its load enable above. A count in the
        (``npe_delivery.sv``, 311)     bench found it valid in no lane in the
                                       twelve runs.
======= ============================== ==========================================

The two mutants of the cluster's draw in release 2.2 that survived for want of
a test were rebuilt on copies of ``rtl/`` in the build folder and run in
spike_drain and ring_wait alone, in their runs and in the old runs alone. A
copy has the fault in every tile and lane, or only in the instance of the
draw, selected by the instance path. The draw gives the file and line but not
the row and lane, or the entry, so a copy was built for each. The unchanged
RTL passes every run.

In the following table a spike bank copy loses bit 0 of a bank's next head,
and a delivery copy sends a waiting write of bank 0 into bank 1.

============================= ============= ============= =============
Fault                         Instances     Old run       New test
============================= ============= ============= =============
Head, every row of one lane   every tile    4 of 4 fail   4 of 4 fail
Head, every row of one lane   tile 3        4 of 4 fail   4 of 4 fail
Head, one row of one lane     tile 3        24 of 48 fail 48 of 48 fail
Delivery, every entry         every lane    passes        fails
Delivery, every entry         tile 3 lane 0 passes        fails
Delivery, entry 0, 1 or 2     every lane    3 of 3 pass   3 of 3 fail
Delivery, entry 0, 1 or 2     tile 3 lane 0 3 of 3 pass   3 of 3 fail
Delivery, entry 3             every lane    passes        passes
Delivery, entry 3             tile 3 lane 0 passes        passes
============================= ============= ============= =============

The old run of the spike bank copies is backpressure, which fails the copies
of one row at the odd rows alone, and that of the delivery copies is hazards.
A fault at one row fails spike_drain with an unexpected spike of the neuron
one index below a fired one, and the fired neuron's spike missing. A fault in
the delivery copies fails ring_wait with missing spikes and a ``RING_SAT``
count above the model's. The entry-3 copies pass every one of the twelve runs.
If the draw's mutant sits in entry 3 it stays a survivor, and it can never
change an output.

``make mutant-cases`` builds the copies with the fault in every tile and lane,
one for each lane and one for each of entries 0 to 2, runs the new test on each
and fails unless every run fails on its missed spikes.

In the sign-off mutant check of the release build, ring_wait catches the
draw's delayed-write mutant and spike_drain its spike bank mutant. Of the
survivors of the draw over all modules, only the fourth entry's load enable
is left. The
copies were run at ``LANES = 4`` on the RTL alone. The sign-off gatesim check
runs both tests on the synthesized and final netlists of both levels.

8 Coverage
==========

The sign-off coverage check runs every run on the RTL and counts the lines
and branches of each module once, however many instances it has. The figures
below are those of the whole runs of the release build, every run included
(runs/07). At the cluster level the tile's modules count with the spine's.

========= ================ ================ ======================================
Level     Lines            Branches         Run
========= ================ ================ ======================================
cluster   99.85 %          99.65 %          ``signoff run signoff/cluster.toml``,
                                            release build
tile      100 %            100 %            ``signoff run signoff/tile.toml``,
                                            release build
========= ================ ================ ======================================

At the cluster level 1,382 of 1,384 lines and 568 of 570 branches are
covered, and at the tile level all 841 lines and 351 branches. These counts
come from the release build of the bench with spike_drain, ring_wait and
apb_reset_drops (runs/17).

Two exclusions in ``signoff/cluster_common.toml`` take out the three unused codes of
the barrier's state register and the wait of the APB slave's ``DRAIN`` state.
That wait needs the previous acknowledge to stay high for more than one pclk
cycle, which takes a core clock slower than the 0.833 ns that every run
applies.

Two branches of ``npe_core_regs`` are left uncovered: the default arm of the
handshake state, which no input reaches, and the arm in which ``ISSUE`` waits
for a tile access abandoned by an APB reset. That access answers within
15 cycles, while the next access reaches ``ISSUE`` only after the reset's four
pclk cycles (24 core cycles) and a new request crossing. An exclusion by text
would also take out the address decode's default and the window address
increment, which the runs cover, so both branches are left in the count.

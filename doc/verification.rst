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
``UPDATE_CYCLES`` grows by 512 a step, the length of an uncontended update
at one index every two cycles. A core reset clears the parameter sets with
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
clearing                                ``egress_valid`` low; ``ingress_ready``
                                        returns no earlier than 256 cycles after
                                        the reset ends
``apb_pready`` low during APB reset     From the fourth ``pclk`` edge of the reset
Every checked APB access                Read data and ``apb_pslverr`` as the model
                                        predicts
Watchdog                                60,000 cycles a run
======================================= ===========================================

Every miss is reported with ``$error``, and the last line of a run is
``BENCH PASS`` or ``BENCH FAIL``.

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
                at 2^32 - 1; conductance clamps
late_events     Step-s events up to the edge before the request, 32 of them  4.3, 5.1, 5.3, R2
                into one lane; new-step events from the fourth edge after
                the request; beats at every edge from the request on
core_reset      Core reset during a step with ``step_req`` held and traffic  7.1, 5.2, 5.3, R5
                running; access around the reset and in the first cycle
                after it; clearing time; cleared registers, parameters,
                counters and rings; kept tables and state; requests held
                through the reset or raised before ``RUN`` ignored
apb_reset       APB reset during a step with traffic, and during window      7.2, R8
                reads at six points of the handshake, each followed by a
                read in the first cycle after the reset; configuration
                and the running step untouched
backpressure    All 2,048 neurons of two tiles fire while ``egress_ready``   6.2, 3.2, R7
                toggles and stops for 300 cycles; no spike lost or
                repeated; ``step_ack`` after the last spike
hazards         Event patterns A A, A B A and A B C A within one beat and    4.1, 4.2, R6
                in back-to-back beats, B and C on the other bank; receptors
                alternating on one group; ring words read before and after
                the lane's clear; events into the next slots while the
                lanes read
uneven_beats    Single one-tile beats accepted at once; one-tile beats in    6.1, R1
                rotation at full rate never stall; sustained one-lane and
                one-tile bursts stall and lose nothing
window_rules    Refusals during ``FILL``; a broadcast write that one tile    6.4, 5.2, interface 3
                refuses; holes in both address maps; reserved bits;          to 5
                ``WIN_ADDR`` advancing and wrapping; broadcast read;
                ``DROPS`` counting, replacement and saturation; counters
                counting on from a written value; step number wrap;
                ``STEP`` write while busy; window accesses during a step;
                ``RUN`` cleared in a step
latency         Spike spacing against the index schedule; the step in which  6.3, 5.1, 3.2
                an event acts when accepted at the last old edge and at the
                stamping edge; ``step_ack`` after the last spike
=============== ============================================================ ======================

The specification allows two outcomes for a window access while the lanes
update: the tile refuses it, or the spine holds it until the lanes are idle.
The bench accepts either, checks that a refused access has no effect and a
held one acts after the update, and prints how many of each it saw.

4 Figures
=========

The workload run prints these figures. A request edge is the rising edge that
samples ``step_req`` high while the barrier is idle and armed, and an
acknowledge edge the one that first samples ``step_ack`` high.

======================= =======================================================
Figure                  Definition
======================= =======================================================
``updates_per_cycle``   4,096 times the number of steps over the largest tile
                        ``UPDATE_CYCLES``, written to 0 before the first request
                        and read after the last acknowledge
``events_per_cycle``    Events accepted from the first request edge up to the
                        last acknowledge edge, that edge excluded, over the
                        number of edges in between
``step_cycles``         Mean distance between consecutive request edges
``cycles``              Edges from the first request to the last acknowledge
======================= =======================================================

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
The eleven runs take 9 to 15 s together in Verilator, depending on the load
of the machine, and about 30 s in the four-state simulator, compilation
included. The largest run, basic, takes 29,000 cycles.

7 Surviving mutants
===================

The sign-off command's mutant check passes at both levels, but the mutants
below survived the runs and have no better test yet. Each is listed with its
place and what a test must show to catch it.

=========== ================================ ==========================================
Level       Mutant                           What a test must show
=========== ================================ ==========================================
cluster     Is clamp at -2^23 stuck          a current below -2^35 (V near +511 mV,
            (``npe_neuron.sv``, 274)         e_inh far below, gI near its maximum)
cluster     bit 76 of a delayed ring write   a delayed write (bank held by the lane's
            stuck at 0                       clear) of a weight with bit 12 set, at a
                                             neuron of index 4 modulo 8
cluster     population bit 0 of g_leak       populations 0 and 1 with leak conductances
            select stuck at 0                whose table index differs
cluster     fourth delayed-write entry       four writes delayed at once on one bank
            valid bit inverted
cluster     hold register of the excitatory  a clamping neuron next to a non-clamping
            clamp flag loading every cycle   one, with COND_SAT read after the step
cluster     ``busy`` of the datapath stuck   no port shows it while the lane holds the
            at 0                             gate open through the update; likely
                                             equivalent, not proved
cluster     forwarding from a delayed write  an event to a word whose write is still
            stuck off                        delayed by the bank port
tile        lane queue entry count bit 1     a beat with two or more events for one
            stuck at 0                       lane while the head is busy
tile        delivery reset stuck             a core reset with ring writes in flight
tile        hold register load of stage 4    as the clamp flag above
            inverted
tile        bit 7 of the refractory output   a refractory period of 128 steps or more
            stuck at 0
tile        two terms of the tile's spike    a step whose last spike leaves while a
            path empty flag stuck at 1       lane still has an index in flight
tile        configuration decode phase       back-to-back window accesses to one tile
            stuck                            whose second must wait
tile        ``busy`` of the datapath stuck   as above
            at 0
=========== ================================ ==========================================

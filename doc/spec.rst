======================================
Darmstadtium-NPE cluster specification
======================================

1 Design
========

Darmstadtium-NPE is a conductance-based neuron population engine. One cluster
advances 4,096 neurons by one simulation step at a time. It contains four
identical tiles, each a hardened partition, and a top level, the spine. The
spine decodes synaptic events from the router onto four tile event buses,
merges the tiles' spikes into one egress stream, runs the step barrier with
the chip sequencer and holds the APB registers. The chip carries 16 clusters.

The design is implemented in ASAP7 with the kit's fakeram macros. The core
clock ``clk`` runs at 1.2 GHz (833 ps) at the SS corner (0.63 V, 100 C), and
hold is also checked at FF. The APB clock ``pclk`` runs at 200 MHz and is
asynchronous to ``clk``.

The following names are fixed for RTL, constraints, sign-off and scripts.

================================== ====================================
Item                               Name
================================== ====================================
Top module, sign-off level         ``npe_cluster``, level ``cluster``
Partition module, sign-off level   ``npe_tile``, level ``tile``
Tile instances (index 0 to 3)      ``u_tile_sw``, ``u_tile_se``, ``u_tile_nw``, ``u_tile_ne``
Core clock, APB clock              ``clk``, ``pclk``
Resets (active low, asynchronous)  ``rst_n`` (core), ``presetn`` (APB)
Modes                              ``func``, ``shift``
Sizing parameter                   ``npe_pkg::LANES`` (4; 2 to 5 accepted)
================================== ====================================

``LANES`` lives in the package, so the tile is instantiated without a
parameter override. Throughput scales with it. At ``LANES = 4`` every lane
holds 256 neurons, a tile 1,024 and the cluster 4,096.

``LANES`` is 4 in the product. Sixteen macros a tile give the cluster its 64
macros, and four lanes a tile are needed for eight updates a cycle. The
planned sizes at that setting are 124,000 cells for a tile and 56,000 for the
spine, and synthesis may give at most 1.5 times the planned size. The first
estimates of 62,000 and 28,000 cells were made before the lane logic was
written out, and synthesis gives 75,567 and 28,040 cells at the RTL freeze.

2 Data formats
==============

2.1 Synaptic event
------------------

A synaptic event is 32 bits. An ingress beat carries eight events, slot k in
``ingress_data[32k+31:32k]``, and a slot whose keep bit is clear carries
nothing.

========= ========== =====================================================
Bits      Field      Meaning
========= ========== =====================================================
31:30     tile       target tile index
29:20     neuron     tile-local neuron number n
19        receptor   0 excitatory, 1 inhibitory
18:16     delay      1 to 7 steps; 0 is illegal
15:0      weight     unsigned conductance increment (LSB of gE and gI)
========= ========== =====================================================

Neuron n of a tile belongs to lane ``n mod LANES`` at index ``n div LANES``.
An event with delay 0, or with a target whose index is 256 or more, is
dropped and counted in ``DROPS``. At ``LANES = 4`` every target exists. At
``LANES = 5`` every lane runs 205 index slots, because the 12-bit target
addresses 4,096 neurons a cluster and the event format takes precedence over
the 256 neurons a lane. Lane 4 holds 204 neurons, and the content of its
entry 204 after a step is free.

When the spine accepts an event at step s it replaces the delay by the
absolute ring slot ``(s + delay) mod 8``. The tile bus therefore carries the
same layout with bits 18:16 holding the slot.

2.2 Spike
---------

A spike leaves as a 32-bit address event that carries its step number, so
time is an explicit coordinate of the event ("System-on-Chip Architectures
for Event-Driven Computing", section 4.3.1). An egress beat carries two
spikes, spike k in ``egress_data[32k+31:32k]`` with ``egress_keep[k]``.

========= ========== =====================================================
Bits      Field      Meaning
========= ========== =====================================================
31:16     step       step number in which the neuron fired
15:12     cluster    ``CTRL.CLUSTER_ID``
11:10     tile       tile index
9:0       neuron     tile-local neuron number
========= ========== =====================================================

2.3 Neuron state
----------------

Each lane keeps the state of its neurons in one 256 x 64 state bank, at the
neuron's index. The state word is laid out as follows.

========= ========== =====================================================
Bits      Field      Format
========= ========== =====================================================
17:0      V          membrane potential, signed 18-bit, 1/256 mV a LSB
35:18     gE         excitatory conductance, unsigned 18-bit
53:36     gI         inhibitory conductance, unsigned 18-bit
61:54     refr       refractory steps remaining, unsigned 8-bit
63:62     pop        population, selects a parameter set
========= ========== =====================================================

Reversal potentials, threshold and reset share the format of V.

2.4 Population parameters
-------------------------

Each tile holds four parameter sets, one for each population. They are
written over the configuration window (section 7) and read by every lane.

=============== ======= ================ ==================================
Parameter       Index   Format           Use
=============== ======= ================ ==================================
``prop_e``      0       unsigned Q0.16   gE propagator, e^(-dt/tau_E)
``prop_i``      1       unsigned Q0.16   gI propagator, e^(-dt/tau_I)
``g_leak``      2       unsigned 18-bit  leak conductance
``e_leak``      3       signed 18-bit    leak reversal potential
``e_exc``       4       signed 18-bit    excitatory reversal potential
``e_inh``       5       signed 18-bit    inhibitory reversal potential
``v_thresh``    6       signed 18-bit    threshold
``v_reset``     7       signed 18-bit    reset potential
``t_refr``      8       unsigned 8-bit   refractory period in steps
``k_x``         9       unsigned 16-bit  conductance to table scale
``k_v``         10      unsigned 16-bit  current to voltage scale
=============== ======= ================ ==================================

2.5 Table
---------

Each lane has a 64 x 28 table that samples phi(x) = (1 - e^-x) / x. Entry j
holds ``phi[15:0]``, the sample in unsigned Q1.15 (0x8000 is 1.0), and
``slope[27:16]``, the unsigned drop from entry j to entry j + 1 in the same
LSB. Software loads the table. A sample step of 1/8 in x keeps every slope
below 4,096.

3 Neuron update
===============

3.1 Arithmetic
--------------

Every neuron is updated once a step. Let the state word hold V, gE, gI, refr
and pop, let wE and wI be the neuron's fields of the current slot's
excitatory and inhibitory ring words, and let the parameters be those of
population pop. All shifts of signed values are arithmetic, so every right
shift rounds toward minus infinity. The update is exactly the following.

1. ``gE1 = min(gE + wE, 2^18 - 1)`` and ``gI1 = min(gI + wI, 2^18 - 1)``.
   Each clamp that acts adds one to the tile's ``COND_SAT`` count.
2. ``gE' = (gE1 * prop_e) >> 16`` and ``gI' = (gI1 * prop_i) >> 16``.
3. ``G = g_leak + gE1 + gI1``, a 20-bit unsigned sum.
4. ``t = min((G * k_x) >> 16, 4095)``. The table index is ``t[11:6]`` and
   the fraction ``t[5:0]``.
5. With entry ``T = table[t[11:6]]``,
   ``d = (T.slope * t[5:0]) >> 6`` and ``phi = max(T.phi - d, 0)``.
6. ``I = g_leak * (e_leak - V) + gE1 * (e_exc - V) + gI1 * (e_inh - V)``.
   The differences are 19-bit signed, and I is exact (39 bits).
7. ``Is = clamp(I >> 12, -2^23, 2^23 - 1)``.
8. ``d1 = (Is * k_v) >> 16``, exact in 24 bits signed.
9. ``d2 = (d1 * phi) >> 15``.
10. ``Vc = clamp(V + d2, -2^17, 2^17 - 1)``.
11. If refr is not 0, then ``V' = v_reset``, ``refr' = refr - 1`` and the
    neuron does not fire. Otherwise, if ``Vc >= v_thresh`` (signed), then
    ``V' = v_reset``, ``refr' = t_refr`` and the neuron fires. Otherwise
    ``V' = Vc`` and ``refr' = 0``.
12. The state word ``{pop, refr', gI', gE', V'}`` is written back.

Steps 6 to 10 are the exponential Euler step V' = V + k I phi(x), with the
conductances gE1 and gI1 held over the step. They are exact because the
membrane equation is linear in V for fixed conductances.

3.2 Lane schedule
-----------------

A lane updates its neurons in index order, 0 first, one index every two
cycles. Each index takes one read and one write of the state bank. Before
the first index of each group of eight (index bits 7:3), the lane reads both
ring words of that group for the current slot, the excitatory one first,
and writes each back as zero. The lane then waits for the group's ring
words only, never for the delivery unit.

When the tile's spike queue cannot take the spikes that the lane's pipeline
may still produce, the lane issues no further index. It stops only between
indexes, never between a read and its use, and resumes when room returns.
Every lane of a tile stops together.

The spike queue has one bank a lane, since the order of spikes within a step
is free. A lane at its full rate has six indexes counted in flight
(``NEURON_LATENCY / 2 + 1``) and up to two more issued behind the counts, and
its bank holds four more spikes (``SPIKE_BANK_SLACK``) that wait for the
tile's output register. A bank therefore has 12 rows, or
``SPIKE_QUEUE_DEPTH / LANES`` where that is more (16 at ``LANES = 2``). The
lanes pause only when some bank holds more waiting spikes than that, which
happens when the egress holds spikes back or when a tile's lanes fire faster
than its one spike a cycle. With ``egress_ready`` high and one lane of a
tile firing at every index, every lane still issues one index every two
cycles.

4 Rings and event delivery
==========================

4.1 Ring organisation
---------------------

A lane owns two 256 x 128 ring banks. A ring word holds one receptor's
weights for one slot of eight neurons, 8 x 16 bits, with the neuron of index
i in bits ``16*i[2:0]+15:16*i[2:0]``. Index bit 3 selects the bank, so each
bank holds half of the neuron groups, with both receptors of each group. The
word address is ``{i[7:4], receptor, slot}``.

4.2 Delivery
------------

The delivery unit of a lane takes one event a cycle from the lane queue, the
events of one beat in slot order, and adds its weight into the neuron's field of the word at the event's slot:
``field = min(field + weight, 0xFFFF)``. Each clamp that acts adds one to
the tile's ``RING_SAT`` count. Weights are unsigned, so the final word does
not depend on the order of events to it.

A word update is a read, a capture of the read data in the following cycle,
an add, and a write. Every event is compared with every older update to its
word that has not been written yet, including writes that wait for the bank
port, and takes the newest of those sums in place of the read data. Two
events to one word in consecutive cycles therefore cost one read and one
write. The outcome equals applying the events one at a time in arrival
order.

Each bank port does one access a cycle. The lane's ring reads and clears
take precedence over delivery, pending writes over new reads.

4.3 Step timing of events
-------------------------

An event accepted while the step number is s goes to slot ``(s + delay) mod
8``. Lanes in step s read slot ``s mod 8``. An event stamped s + 1 goes to
slots s + 2 to s + 8, so delivery never writes the slot being read, and
the slot s + 8 is the one the lanes finished reading in step s.

The step change is marked in order through every queue. The spine inserts a
step marker into each tile queue between the last beat stamped s and the
first beat stamped s + 1, and sends it on the tile bus with ``event_mark``.
The tile passes the marker into each lane queue behind the events before
it. A lane is ready for step s + 1 once its marker has left the lane queue
and every event ahead of it has been written into the ring. A tile raises
``step_ready`` when all its lanes are ready and no lane fills. When all four tiles are ready
the spine sends ``step_start`` to every tile in the same cycle, and all lanes
of the cluster start together. Ingress stays open throughout.

5 Step barrier
==============

5.1 Handshake
-------------

The step barrier is a four-phase handshake with the chip sequencer. The
sequencer raises ``step_req`` for step s + 1. The cluster increments its step
number, sends the new slot and the step markers to every tile, and starts
the lanes as described in section 4.3. The cluster raises ``step_ack`` once
every tile reports ``step_done`` after that start and every spike of the step
has left the egress. The sequencer then drops ``step_req``, and ``step_ack``
reads low from the second rising edge after the one that first samples
``step_req`` low.

Let ``step_req`` be sampled high at rising edge e while the barrier is idle
and armed. Ingress beats accepted at edges up to e + 3 are stamped with the
old step number, and beats accepted at edge e + 4 or later with the new one.
The new step number also stands in ``STEP`` from edge e + 4.

5.2 Run enable
--------------

The barrier is armed in any cycle in which ``CTRL.RUN`` is 1 and
``step_req`` is sampled low. It is disarmed by a core reset and by clearing
``CTRL.RUN``. A request is taken only while the barrier is idle and armed.
A ``step_req`` raised before ``CTRL.RUN`` is set is therefore ignored until the
sequencer drops it and raises it again. Clearing ``CTRL.RUN`` during a step
lets that step finish and acknowledge.

5.3 Chip rules
--------------

The event carries no step number, so the chip keeps three rules, which the
integration notes repeat.

1. Every event of the step-s spikes is accepted by its cluster by the third
   rising edge after the one at which that cluster samples ``step_req`` for
   step s + 1 high. A sequencer that raises ``step_req`` only after all of
   them have been accepted keeps this rule with margin.
2. No event of a step-(s + 1) spike is presented to a cluster before the
   fourth rising edge after the one at which that cluster samples its
   ``step_req`` for step s + 1 high.
3. After a core reset of a cluster, the sequencer abandons the step in
   progress there, drops that cluster's ``step_req`` and keeps it low until
   software has loaded the cluster and set ``CTRL.RUN``.

6 Spine
=======

6.1 Ingress
-----------

The ingress register takes a 256-bit beat when ``ingress_valid`` and
``ingress_ready`` are both high. The next stage drops illegal events,
stamps the slot and writes the events of each tile into that tile's queue.
A tile queue takes every event that a beat brings for it in the same cycle
and drains four a cycle onto its 128-bit tile bus, so an uneven beat never
stalls. ``ingress_ready`` drops only when some tile queue has fewer than
eight free entries after the beats already in flight. Empty queues are
bypassed.

6.2 Egress
----------

The egress unit takes at most one spike a cycle from each tile and sends at
most two a cycle, by round robin over the tiles that have a spike. It stamps
each spike with the current step number and ``CTRL.CLUSTER_ID``. The order
of spikes within a step is free. Every spike path has a ready and skid
buffers sized for its registered round trip, so no spike is lost while
``egress_ready`` is low.

6.3 Latency
-----------

Without contention, an event accepted at edge a is written into its ring by
edge a + 9, and a spike whose threshold result is registered at edge f is
in the egress output register by edge f + 6. The stages are these.

===== ================================ ================================
Edge  Ingress to ring write            Threshold to egress
===== ================================ ================================
1     ingress register                 spike flag register
2     decode, stamp, tile queue        tile spike queue, bypassed
3     spine station                    tile output register
4     tile input register              spine station
5     lane queue, bypassed when empty  egress merge register
6     ring read                        egress output register
7     read data capture                spare
8     add and forward
9     ring write
===== ================================ ================================

Each unit asserts its share of these bounds in simulation.

6.4 Registers and APB
---------------------

The APB3 slave runs on ``pclk``. A register access crosses to ``clk`` by a
four-phase request and acknowledge handshake with two-flop synchronizers.
The address, write data and direction stay stable in ``pclk`` registers while
the request is high, and the read data and error stay stable in ``clk``
registers while the acknowledge is high. The slave inserts wait states until
the handshake returns. Every configuration and status register lives in the
``clk`` domain. Tile registers and the tiles' SRAMs are reached through an
indirect window over the configuration bus, one access at a time.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is synchronized into ``clk`` by two flops, and every control
register of ``clk`` has a synchronous reset. The data registers that only
carry a request or its response (the core's copies of the address, write
data and direction, and its read data) have none. A core reset alone clears the ``clk``
domain: the step number, ``CTRL``, ``DROPS``, all queues, the barrier and the
tile registers. After it each lane writes zero into every word of both ring
banks, one word a bank a cycle, for 256 cycles. The state banks and tables
are not cleared. From the fourth rising edge of ``clk`` after ``rst_n`` falls,
as the reset reaches each unit's own reset register, and until every tile
has cleared its rings, ``ingress_ready``, ``step_ack`` and ``egress_valid``
are low, and APB
accesses to ``clk`` registers end at once with ``apb_pslverr``. The ``pclk``
side learns this from a synchronized copy of the core's ready state, and an
access whose handshake is in progress when the core enters reset ends with
``apb_pslverr`` too.

7.2 APB reset
-------------

``presetn`` is synchronized into ``pclk`` and, separately, into ``clk``. An APB
reset alone clears the ``pclk`` side and the ``clk`` side of the handshake,
and leaves configuration and the running step untouched. From the fourth
rising edge of ``pclk`` after ``presetn`` falls until it rises, ``apb_pready``
is low, so ``presetn`` must stay low for at least four ``pclk`` cycles. A tile access in flight when the ``clk`` side sees the
APB reset is abandoned: every configuration access carries a tag that an
APB reset advances, and a response whose tag is not the current one is
discarded. The spine issues no new tile access until the abandoned one has
answered.

8 Floorplan
===========

8.1 Tile
--------

The first estimate of the tile is 62,000 cells at about 0.14 um2 each, or
8,700 um2, plus 14,400 um2 of macros. At 63% utilization, counted as cells
and macros over the core area, the core is about 36,700 um2. A lane's macros
stack to 216 um (84 + 84 + 42 + 6), so the first tile outline is about 170 x
222 um.

The RTL is frozen as of commit 67781e2. From then on an RTL change needs a
reason from a report, a review or a failing test, and each is recorded in
runs/ with that reason. The outline was fixed at RTL freeze from the frozen
RTL's scan netlist, whose standard cells and taps take 12,336 um2. With
14,396 um2 of macros and 63% utilization the core needs 42,432 um2. The lane
stack and its margins set the core height to 221.4 um, a whole number of row
pairs, so the core is 191.7 um wide (rounded up to the 0.054 um site), 42,442
um2 in all. A 1.08 um margin on each side gives a tile of 193.86 x 223.56 um.

========================  ===========
Quantity                  Value
========================  ===========
Scan netlist cells, taps  12,336 um2
Macros (16)               14,396 um2
Utilization               63%
Core                      191.7 x 221.4 um
Die                       193.86 x 223.56 um
========================  ===========

Each lane's four macros stand in one column with their pins facing that
lane's logic, and the four lanes sit side by side from the outer edge toward
the spine. The event distribution, spike merge and parameter registers form
a band along the spine edge, where every tile pin sits, with ``clk`` at its
middle. Fakeram pins are on M4, so macros stand at R0 or MY only. At
``LANES`` of 2 or 3 each stack is folded into two columns to keep the
cluster aspect within 1.3. Tiles route on M1 to M6 and bring VDD and VSS out
as M6 straps.

8.2 Cluster
-----------

The tiles stand in two columns on either side of a vertical spine about 60
um wide. The west tiles sit at R0 and the east tiles at MY, so both columns
face the spine with their pins. The channel between a column's tiles is at
most 12 um. The first outline is about 400 x 455 um, an aspect of 1.14. A
30 x 40 um keep-out for the thermal sensor and process monitor has its
center 8 um west of the spine's center line at 75% of the die height, and
blocks placement and routing on M1 to M7. Ingress and egress pins sit on the
south edge beside the router, with ``clk`` at the south center. APB, the step
barrier and scan sit on the north edge.

The spine routes signals up to M7, joins the tiles' M6 straps from M7 and
carries the power mesh on M8 and M9. The mesh is fed from the chip's bump
array, taken as a 16 um bump for each rail every 50 um in both directions,
with feed points across each bump's pad.

8.3 Spare cells (release 2.0)
-----------------------------

From release 2.0 both levels carry spare cells, so that a later functional
fix can be made in the metal layers alone. The spares are layout cells
outside the RTL, whose own cells all serve the function. The logic most
likely to change is the control logic that software and the chip's
sequencer see: the APB slave, the configuration registers and the step
barrier in the north of the spine, and the tile's parameter registers and
queues in its band along the spine edge. ECO 1, the fix that sized them,
added 141 cells and removed 95 in the spine's APB slave; ECO 3 of release
2.1, the first fix made on the spares, took 15 of them (section 8.4). Of the cells it
added, 64 were inverters, 57 were AO32 gates, 2 were scan flops and 18 were
other simple gates. The spares near the spine's control logic, and those in
the tile's band, each hold a fix of that size in number and kind, with its
other gates built from the NAND, NOR and inverter spares.

A general group contains the following cells, all at regular Vt, which
leaks less than low Vt and is fast enough for a fix that replaces a few
gates of a path. A control group has 4 more ``INVx2``, 4 more ``AO32x1`` and
2 more ``TIELOx1``, 33 cells and 3.426 um2 in all.

=================== ===== =========== ===============================
Cell                Count Area (um2)  Use
=================== ===== =========== ===============================
``INVx2``           4     0.233       inversion, polarity of a fix
``AO32x1``          4     0.467       select and enable logic
``NAND2x1``         2     0.175       general logic
``NOR2x1``          2     0.175       general logic
``AOI22x1``         2     0.292       muxing
``OAI22x1``         1     0.146       muxing
``XOR2xp5``         1     0.131       parity and compare
``BUFx4f``          1     0.117       a long new net
``SDFHx1``          2     0.729       state, scan flop
``TIELOx1``         4     0.175       ties the group's inputs
Total               23    2.639
=================== ===== =========== ===============================

Every input of a group is tied low, each ``TIELOx1`` driving at most 14
inputs, and every output is left open. The repair steps and the later
stages neither size nor remove a spare, and the tie nets are not buffered.
The spare flops are the kit's scan flop with ``CLK``, ``D``, ``SE`` and
``SI`` tied low. They are in no scan chain, and their tied clock pin keeps
them out of the clock tree and its balancing. A fix that uses a spare flop
connects its ``CLK`` to an ungated leaf net of the clock that its logic runs
on (``pclk`` for the APB slave, ``clk`` elsewhere), and stitches it into a
chain through ``SI``, ``SE`` and ``Q`` so that scan stays full. The fix's own
timing run then checks its hold, and the tile's spread of section 9.1. A
cell that a fix removes stays in the base layers with its output cut and its
inputs on their nets or tied low, and joins the list of spares.

The spares are placed by the layout flow after global placement. Each group
stands on legal sites around its site, clear of taps, macros and other
groups, and is fixed there before the rest is legalized. The following
table gives the groups of each level. Heights count from the south edge of
the core, and in the spine the columns stand 15 um either side of its center
line. A group's cells are named ``spare_NN_`` after the group's number NN,
and within each run of numbers the groups follow one another from the south.

======= ================ ======= ========= ================================= ==========
Level   Region           Kind    Groups    Sites                             Numbers
======= ================ ======= ========= ================================= ==========
tile    band along the   control 8         band center, rows at 1/16, 3/16   00 to 07
        spine edge                         and so on to 15/16, 27.7 um apart
tile    each lane        general 2 a lane  the lane logic's center, at 1/4   08 to 15,
                                           and 3/4                           two a lane
cluster spine north of   control 8         2 columns, 4 rows evenly between  00 to 03
        the sensor                         the keep-out's north edge and the west,
        keep-out                           core's, about 24 um apart         10 to 13
                                                                             east
cluster rest of the      general 12        2 columns, rows at 1/16, 3/16 and 04 to 09
        spine                              so on to 11/16, 57.4 um apart     west,
                                                                             14 to 19
                                                                             east
======= ================ ======= ========= ================================= ==========

A spare lies within about 20 um of any logic in the tile's band and within
about 35 um of any logic in the spine. A lane's logic is the same in every
lane, so a fix to it is made four times, and each lane holds two groups,
about 111 um apart. The following table gives what each region holds.

========================= ====== ====== ======== ======== ====== =====
Region                    INVx2  AO32x1 NAND2,   AOI22,   BUFx4f SDFHx1
                                        NOR2     OAI22,
                                                 XOR2
========================= ====== ====== ======== ======== ====== =====
tile band                 64     64     32       32       8      16
one lane                  8      8      8        8        2      4
spine north               64     64     32       32       8      16
rest of the spine         48     48     48       48       12     24
========================= ====== ====== ======== ======== ====== =====

The cost is small. The leakage is the state average of the typical
corner's Liberty, 1.36 nW for a general group and 1.80 nW for a control
group, and is an estimate.

======================= ======== ========== ========== =================
Figure                  Tile     Spine      Cluster,   Share
                                            all levels
======================= ======== ========== ========== =================
Spare cells             448      540        2,332      0.63% of 372,331
Area (um2)              48.5     59.1       253.2      0.11% of the tile
                                                       core
Leakage at TT (nW)      25.3     30.7       131.8      0.21 ppm of the
                                                       cluster's power
======================= ======== ========== ========== =================

The tile's outline stays as locked, and its 63% utilization is counted on
the frozen scan netlist without spares. The floorplan, cell and utilization
figures are given with and without the spares wherever the spares move
them, and the hand-off folders list every spare cell with its level,
instance, type and place.

8.4 Metal-only ECO of release 2.1
---------------------------------

Release 2.1 changes the spine of release 2.0 in the metal layers alone, on its
routed cluster and with its spares. A read of ``DROPS`` returns the count and
restarts it (interface, section 3.1), and ``ID`` reads REV 1. Release 2.2 has
the change in its RTL and a layout of its own, so it needs no ECO, and the
ECO's scripts run at commit d7458c1 alone. The change is
given in RTL by a patch of ``npe_core_regs``, ``npe_ingress`` and the package.
The core registers decode the clear, a read of ``DROPS`` in their DECODE
state, in which the response register samples the count. DECODE lasts one
cycle for every access. Ingress gives the clear priority over a write and
over saturation, and the core reset priority over the clear:

``drops_q' = 0`` in reset, else ``drop_count_q`` on a clear, else as in
release 2.0.

``drop_count_q`` is loaded in every cycle and holds the drops of the beat
accepted one cycle before, or 0. The spine has no clock gate, so ``drops_q``
is clocked in every cycle.

The gates of release 2.0 already hold every term that the clear needs. The
write strobe ``drops_write_q`` is decoded from DECODE (``net3759``), address
0x10 (``_07895_``) and a write, whose complement is ``net967``. Every bit of
``drops_q`` takes the ingress reset as a forcing input of its last gate, from
two buffered nets that serve these bits alone: ``net1503``, high out of reset,
and ``net3508``, high in reset, both fed from ``net3864``, the complement of
the ingress reset register. The fix drives the buffers of those two nets from
the reset made active at a clear, which zeroes bits 31:4 and the old logic of
bits 3:0. Each of bits 3:0 then takes a multiplexer between its last gate and
its flop, which takes ``drop_count_q`` at a clear out of reset. The response
bit 4 is set at a read of ``ID`` in DECODE, from the NAND of that decode
(``_07923_``) and the complement of the old bit, which is the output of the
gate before the bit's last inverter. That inverter is cut out and joins the
spares. The following table gives the rows of the fix, each on one spare. An
unused input of a term shares the term's other input, so that no row needs a
tie to logic 1.

================ ======= =========================================== ========================
Row              Cell    Inputs                                      Output drives
================ ======= =========================================== ========================
drops_clear      AO32x1  A1 ``net3759``, A2 ``_07895_``, A3          clear
                         ``net967``; B1 and B2 stay tied low
drops_clear_n    INVx2   A clear                                     clear, inverted
drops_keep       NOR2x1  A ``net3864``, B clear                      ``rebuffer1503``
drops_zero       INVx2   A ``drops_keep``                            ``rebuffer3508``
drops_restart    NOR2x1  A ``net3864``, B ``drops_clear_n``
drops_next_0, 1  AO32x1  A1 restart, A2 and A3 count bit k; B1 old   the flop's D net, in
                         last gate of bit k, B2 ``drops_clear_n``    the old gate's place
drops_mux_2, 3   AOI22x1 A1 restart, A2 count bit k; B1 old last
                         gate of bit k, B2 ``drops_clear_n``
drops_next_2, 3  INVx2   A ``drops_mux_k``                           the flop's D net
drop_count_1..3  INVx2   A ``drop_count_q[k]`` QN
id_metal         NAND2x1 A the old bit 4 inverted, B ``_07923_``     ``rdata_q[4]/D``
================ ======= =========================================== ========================

The old value enters each multiplexer on one pin, since its term's other input,
the clear's complement, is low only when the old value is low too. That keeps
the load on the old gate's long wire to the spare small. Each row takes the
free spare of its type nearest a pin that it serves. The clear and its reset
terms stand together beside the clear, which arrives last at every count bit,
and each multiplexer beside its flop. Bits 2 and 3, whose sums arrive last,
take an AOI22 with an inverter beside it to drive the wire back, which was the
faster of the two forms for them, and bits 0 and 1 an ``AO32x1``, since the
group holds two AOI22 gates. The count inverters stand where spares are left,
since the count flops' outputs arrive early. The fix takes 15 spares
(3 ``AO32x1``, 7 ``INVx2``, 2 ``NOR2x1``, 2 ``AOI22x1`` and 1 ``NAND2x1``), 12
of them from group 09 of the spine's west column at 315 um and 3 from group
19 across the spine, and no spare flop.

The edits change the pins of 34 nets: 15 new nets, 4 tie nets whose spare
inputs are taken, and 15 nets of release 2.0, and they remove the cut
inverter's output net. The nets of release 2.0 keep their wiring. A branch
that served only a lost pin is cut out on M1 to M3, and where it climbed
higher the rest stays on the net as a stub. A gained pin is reached by a new
branch from the net's nearest segment on M2 or M3. Nets that lie on M1 to M3
alone, and the new nets, are routed whole. The spares' pins and the changed
pins are on M1, the spare columns stand 9 to 30 um across the spine from the
logic, and the nets run up to about 60 um along it. M2 runs across the spine
and M3, the lowest vertical routing layer, along it, so M2 and M3 carry the
new wiring. M1 changes too, since each via from M1 to M2 that is added or cut
has its enclosure on M1. The fix therefore changes 5 layers of the kit's layer
map (M1, V1, M2, V2 and M3), and so 5 masks where each layer is one mask.
The base layers and every layer from V3 up stay exactly as in release 2.0,
which the ECO's sign-off configuration checks against the start.

The router repairs by moving neighbours and takes no net as fixed. The new
wiring is therefore routed in a session of its own, in which every other net
within 15 um of the change is special wiring that the router keeps clear of,
and a branch reaches its net through a temporary pin on the segment it starts
from. The routed wiring is spliced into the layout, whose other nets keep
theirs line for line, every changed net is checked to be one piece of metal,
and the whole layout is checked by the router's DRC. The fix adds no cell,
moves none and sizes none.


9 Clocks, scan and power
========================

9.1 Clock budget
----------------

The tile's tree reaches its flops and SRAM clock pins with a planned
insertion of about 250 ps and at most 60 ps of skew. Within that spread the
SRAM clock pins lead the flops that drive them by 30 to 40 ps, because every
fakeram input has a flat 50 ps hold and a tile has over 1,500 of them. The
tile publishes its insertion to flops and to SRAM clock pins and the spread
between them with its port budgets.

The spine's trunk leaves the south-center pin and runs up the spine east of
the keep-out. The spine's flops near each tile are balanced to that tile's
flops, that is to the tile pin's arrival plus the published insertion, so
the tile clock pins are driven about 250 ps early. Insertion from the
cluster pin is planned at about 450 ps, against a limit of 650 ps, and all
flops and SRAM clock pins of the cluster agree within 120 ps.

From release 2.0 the routed repair stage sizes the SRAM clock chains on the
extracted wires. All 16 chains start on one root net, and in release 1.1 a
resize of three chains' first buffers moved every other chain by 2.1 to 2.3
ps (run 11). The first buffer of each chain therefore keeps its cell, so the
root's load never changes, and only the two buffers after it are sized, in
each size of the list and at low or regular Vt. The stage derives each
SRAM's allowed clock arrival at SS. The SRAM must lead the mean clock
arrival of its launching registers by 30 to 40 ps, and must be clocked no
more than 56 ps before the tile's latest flop. An empty range stops the
stage with the SRAM's name. Each chain is sized toward the middle of the
range that a band 1 ps narrower on either side gives, and after each round
every chain is measured again, until none is outside that narrower range.
The stage fails after six rounds.

The resized buffers are then legalized and their nets routed again, which
moved a chain by up to 6.3 ps in the first build of release 2.0. On the new
extraction each chain outside the band is trimmed by Vt alone, from SLVT to
regular Vt at its size, which keeps every outline and wire. A chain that a
trim cannot bring into the band is sized and routed again, at most twice,
and the stage fails after that.

The final stage measures the tile on its own extraction at SS. It requires
an arrival at every SRAM clock pin and at every flop but the spares, and
fails if a lead lies outside 30 to 40 ps or the spread of flops and SRAM
clock pins exceeds 56 ps. ``make lead-probe`` lists the leads at SS and FF.
The spread is measured as the flat timing measures it, as late arrivals
with the 5% derate. The 4 ps left of the tile's 60 ps cover the cluster's
clock slew at the tile pin, which moves a tile's arrivals by 0.2 ps between
instances, and the difference between the flow's extraction and sign-off's,
which was within 0.2 ps in release 1.3. A later fix that hangs a spare flop
on a leaf net must repeat the check. A margin of 6 ps left no arrival for
one SRAM in the first build of release 2.0, whose launching registers
arrive 23.4 ps before the latest flop, behind a clock gate.

The lead counts to the mean of the launching registers, because it sets how
many hold buffers the SRAM inputs need. Hold itself is repaired at each
input at FF, and the hold cells took 1.03% of the tile's cell area in
release 1.1, against the limit of 7%.

The following table derives the main margins.

=============================== =========== ================================
Budget                          Value       Derivation
=============================== =========== ================================
Clock period                    833 ps      1.2 GHz
Setup uncertainty               25 ps       specification
Hold uncertainty                8 ps        specification
OCV derate                      5%          cells and nets, early and late
Fakeram derate                  10%         typical-only views
Skew within a tile              60 ps       specification
Skew across the hierarchy       120 ps      specification
SRAM clock lead                 30 to 40 ps covers the 50 ps macro hold
Insertion from the cluster pin  450 ps      limit 650 ps
=============================== =========== ================================

9.2 Scan
--------

Scan is full, with muxed scan flops and synchronous resets only, because the
kit's scan flops have no asynchronous reset. Each tile has four chains. The
cluster adds one chain on ``clk`` and one on ``pclk``, with lockup latches
where a chain would cross between domains. Clock gates are integrated
clock-gating cells behind the wrapper ``npe_clock_gate``, with the test enable
driven by ``scan_en``. In mode ``shift``, ``scan_en`` is 1 and both clocks run at
10 ns. The scan ports stand in the RTL with outputs tied low, and the chains
are stitched after placement.

9.3 Power
---------

Each ring bank is taken at 6 mW, each state bank at 4 mW and each table at
1 mW, 17 mW a lane and 272 mW for the cluster's macros, about 1.5 W/mm2. The
static IR-drop limit of 3% per rail is shared as 0.5% inside a tile and 2.5%
in the spine, because the drops add.

The static analysis draws an instance's current at one node tied to the
middle of each of its supply pins, so the grid must reach the middle of
every pin. In the tile, M1 and M2 rails meet M5 columns, one of each rail
every 2.16 um, so that a clock leaf buffer's current runs at most about 1 um
along the rails, and M6 straps every 4.32 um, which are the tile's supply
pins. The ring and state banks' M4 bars are crossed by the columns. The
table macro is only 14.6 um wide, and its eight 96 nm bars would reach a
column up to a column pitch from their middle, so each table macro has its
own M5 straps, 0.216 um wide and a pair every 0.72 um. Each strap meets a
bar with a two-cut via whose M4 landing is 24 nm tall, since the macro's
layout is a black box in the GDS and a landing the full 96 nm height of the
bar would stand alone there against the rule on even multiples of the M4
width. The spine joins each tile's M6 straps with M7 every
2.7 um over the tile, since a tile's 151 mW enters the cluster grid along
the middles of its straps, and with M7 every 10.8 um elsewhere. M8 and M9
carry each rail every 6.25 um at 2 um, the kit's widest strap on those
layers, so that the current reaches the M9 straps over the bumps with
little sideways flow.

10 Verification
===============

The bit-exact reference model in ``model/`` follows sections 2 to 7. The
self-checking testbench tests the tiles where they stand and compares every
spike and every state word read back with the model. Its sustained workload
offers a full ingress beat every cycle over at least four steps, with
``egress_ready`` high throughout, and prints the following figures.

=========================== ================================================
Figure                      Definition
=========================== ================================================
``updates_per_cycle``       neuron updates over the cycles of the update
                            phase. Each tile counts every cycle from the
                            first cycle of its lanes' first index slot in a
                            step to the last cycle of the slot of the last
                            index, pauses included (``UPDATE_CYCLES``), and
                            since every lane starts in one cycle the
                            cluster's count is the largest tile count
``events_per_cycle``        events accepted over all cycles from the first
                            ``step_req`` to the last ``step_ack``
``step_cycles``             cycles from one ``step_req`` to the next
``firing_rate``             spikes that leave the egress over neuron
                            updates, in percent
=========================== ================================================

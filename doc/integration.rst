==================================
Darmstadtium-NPE integration notes
==================================

1 Block
=======

``npe_cluster`` is a hard macro of 449.928 x 459.540 um that the chip places 16 times. It contains
four instances of the hardened tile ``npe_tile`` (193.86 x 223.56 um) around a vertical spine. The
cluster routes signals on M1 to M7 and carries VDD and VSS on M8 and M9. These notes describe
release 1.3, the routed tile and cluster of release 1.1 after ECO 1 (section 10) and ECO 2 (section
11). Their figures come from the release build of 1.3 that the README names, one ``make signoff``
from a clean checkout, unless a row names another source.

Release 1.3 is signed off: the sign-off command gave ``SIGNOFF PASS`` at every configuration of that
build, with the release bars on the three of release 1.3, and every own check of the release passed.
Section 8 lists what stays open and what was not checked.

The head of the repository builds release 2.2, a new layout of both levels (section 14), whose
ports, pins, outlines, grid and port budgets are those of releases 2.0 and 1.3. Release 2.1, release
2.0 with a metal-only ECO on its routed cluster (section 13), is built from commit d7458c1 and was
not signed off. Release 2.0 is signed off by its own release build; section 12 gives what changed at
its hand-off and its own figures. Release 2.0 is built from commit d9b9c6b and release 1.3 from commit
007d6a5, and the make targets that sections 2 to 11 name for release 1.3 are those of that commit.

2 Hand-off views
================

``make skew-handoff`` builds the views of release 1.3 into ``build/handoff/tile-eco2`` and
``build/handoff/cluster-eco2``, and ``make signoff`` builds them with the rest. Each folder holds
``manifest.txt``, which opens with a note naming the release and the clock budget sheet and then
lists every file with its sha256 and its size in bytes. The folders of release 1.1
(``build/handoff/tile``, ``build/handoff/cluster``, ``make handoff``) and of release 1.2
(``build/handoff/cluster-eco1``) hold the same files, but for the clock budget sheet in the folder of
release 1.2. The rules are
in ``tools/handoff.mk`` and ``tools/eco_skew.mk``. The views are the following.

============================== ======= ========== ==================================================
File                           Level   Corner,    Use
                                       mode
============================== ======= ========== ==================================================
``npe_tile.gds``               tile    any        layout, with the fakerams as empty cells that the
                                                  integrator fills with the memory layouts
``npe_cluster.gds``            cluster any        layout, with the tile's GDS inside
``npe_tile.v``,                both    any        netlist without fillers, taps or supplies, for
``npe_cluster.v``                                 simulation and timing
``npe_tile_physical.v``,       both    any        netlist with fillers, taps and supply pins, for
``npe_cluster_physical.v``                        LVS; the flow places no decap cells
``npe_tile_CORNER.spef``,      both    SS, TT, FF parasitics of the routed layout, one extraction
``npe_cluster_CORNER.spef``                       a corner
``npe_tile_func.sdc``,         both    func,      constraints of each mode as the flow reads them
``npe_tile_shift.sdc`` and the         shift
cluster's
``npe_tile_func_resolved.sdc`` both    func       functional constraints as the final stage wrote
and the cluster's                                 them, plain SDC with every budget resolved
``npe_tile.lef``               tile    any        abstract of the tile, for the cluster's placement
``npe_tile_CORNER.lib``        tile    SS, TT, FF timing view of the tile, each corner written in
                                                  a session of its own
``clock_budget.rst``           both    SS, FF     the clock budget sheet (section 5)
============================== ======= ========== ==================================================

The mode files are Tcl for the project's timer. They set the fakeram derates only when the fakeram
Liberty is loaded, and they take the mean clock arrival at the registers from a procedure of the
installed sign-off command. A timer without that procedure reads the resolved functional file, in
which each budget names its reference register pin.

3 Placement, pins and power
===========================

3.1 Pins
--------

All signal pins sit within the spine's span on the north and south edges, on the vertical layers
M5 and M7. The table gives the pins of ``build/cluster/final.def`` by edge.

======= ============================================== ======= ========== ==================
Edge    Ports                                          Pins    Layers     Span (um)
======= ============================================== ======= ========== ==================
south   ``clk``                                        1       M5         x = 224.988
south   ``ingress_*``, ``egress_*``, ``rst_n``         335     M5, M7     213.6 to 250.1
north   ``apb_*``, ``pclk``, ``presetn``, ``step_*``,  126     M5, M7     196.0 to 254.0
        ``scan_*``
======= ============================================== ======= ========== ==================

Ingress and egress face the adjacent router. Inside the cluster, every tile pin is on M4 on the
tile's spine edge, with the tile's ``clk`` at its middle (y = 111.804 um in the tile).

3.2 Keep-out
------------

A keep-out of 30 x 40 um is left free for the cluster's thermal sensor and process monitor. It
spans x = 201.96 to 231.96 um and y = 324.66 to 364.66 um (the floorplan log of the build), that is
8 um west of the spine's centre line at 75% of the die height. It blocks placement and every layer
from M1 to M7 (``flow/cluster/settings.tcl``), and the rows stop 1.08 um short of it, so that no tap
or filler lands inside. M8 and M9 cross it with the power mesh. The sensor and monitor are not part
of this block and are placed by the chip.

3.3 Power
---------

The mesh is drawn on M8 and M9 with 2 um straps, each rail every 6.25 um, and it assumes the chip's
bump array gives each rail a 16 um bump every 50 um in both directions. VDD bumps sit on the 25 um
lines and VSS bumps are offset by half a pitch (``flow/cluster/settings.tcl``). The IR analysis
feeds the M9 straps that cross each pad, 234 feed points on VDD and 144 on VSS (``signoff/cluster_common.toml``,
table ``[power]``, written by the power-grid stage). A chip whose bumps differ from this pattern
invalidates the cluster's IR figures.

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The
spine takes 2.5% and the tile 0.5% (``signoff/cluster.limits.toml`` and
``signoff/tile.limits.toml``, key ``ir_drop_pct``). The chip grid above the bumps is outside that
budget.

4 Timing at the ports
=====================

4.1 Clocks
----------

``clk`` runs at 833 ps (1.2 GHz at SS) and ``pclk`` at 5 ns, asynchronous to each other. Both carry
25 ps of setup and 8 ps of hold uncertainty, and every cell and net has a 5% derate, early and late.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF (``flow/constraints/cluster_func.sdc``).

4.2 Port budgets
----------------

Every budget counts from the mean clock arrival at the cluster's registers of the port's clock, and
the minimum delay of every port is 0. The budgets of mode ``func`` are the following
(``flow/constraints/cluster_func.sdc``, scan rows from ``signoff/cluster_common.toml``).

===================================================== ===== ========== ==================
Ports                                                 Clock Dir        Budget (ps)
===================================================== ===== ========== ==================
``ingress_valid``, ``ingress_keep``, ``ingress_data`` clk   in         333
``ingress_ready``                                     clk   out        333
``egress_valid``, ``egress_keep``, ``egress_data``    clk   out        375
``egress_ready``                                      clk   in         375
``step_req``                                          clk   in         458
``step_ack``                                          clk   out        458
``apb_*`` inputs                                      pclk  in         2,500
``apb_prdata``, ``apb_pready``, ``apb_pslverr``       pclk  out        2,500
``scan_in[16:0]``, ``scan_out[16:0]``                 clk   in, out    83
``scan_in[17]``, ``scan_out[17]``                     pclk  in, out    2,500
===================================================== ===== ========== ==================

In mode ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1, the chains get 3,000 ps and
every other port keeps its functional budget. ``rst_n`` and ``presetn`` are bounded to 833 ps from
the pin to their synchronizers, without a hold check.

4.3 Clock insertion at the ``clk`` pin
--------------------------------------

Because the budgets count from the mean arrival at the registers, the chip's tree must clock the
router's registers that face a cluster as late, from that cluster's ``clk`` pin, as the cluster's
own registers, or take the difference out of the budgets above. The table gives the figures that
the chip's tree has to meet. Times are late arrivals from the clock edge at the input of the pin's
driving cell.

=================================================== ========= ========= =========================================
Figure                                              SS (ps)   FF (ps)   Source
=================================================== ========= ========= =========================================
Mean arrival at the spine's ``clk`` registers       403.4     238.8     ``make skew-checks``, release build
Latest sink from the ``clk`` pin (limit 650)        444.5     286.9     ``runs/clock_budget_1_3.rst``
Skew across the hierarchy (limit 120)               66.3      59.9      ``runs/clock_budget_1_3.rst``
=================================================== ========= ========= =========================================

The insertion per branch, the tiles' insertion to flops and to SRAM clock pins, and the tiles' own
port budgets are in the clock budget sheet, which names the layouts that it was measured on.

5 Clock budget sheet
====================

The sheet of release 1.3 (``clock_budget.rst`` in both folders of the release, committed as
``runs/clock_budget_1_3.rst``) is generated by ``make skew-handoff`` from the flat timing of the
cluster of ECO 1 with its four tiles of ECO 2 at SS and FF. The sheet of release 1.1 is committed as
``runs/clock_budget.rst`` and shows the miss of section 11. It gives, at each corner, every tile instance's insertion to its flops
and SRAM clock pins from its ``clk`` pin, the lead of the SRAM pins over the flops and the spread,
then the arrival at each branch and the earliest and latest sink from the cluster's pin, and the
three clock limits with their result. It closes with the port budgets of both levels as their final
stages wrote them. Each layout is named by the content stamp of its final stage.

6 Resets
========

Both resets are active low and asynchronous at the pins. Each is synchronized inside the cluster,
so each must stay low for at least four cycles of its clock with that clock running. The table gives
what each reset does alone (the specification, section 7).

=========== ================================= ================================================
Reset       Synchronized into                 Effect alone
=========== ================================= ================================================
``rst_n``   ``clk``, two flops (u_rst_sync)   clears the ``clk`` domain: step number, ``CTRL``,
                                              ``DROPS``, queues, barrier and tile registers.
                                              The rings are then cleared for 256 cycles. State
                                              banks and tables keep their contents.
``presetn`` ``pclk`` (u_prst_sync) and        clears the ``pclk`` side and the ``clk`` side of
            ``clk`` (u_prst_clk_sync)         the APB handshake; configuration and the running
                                              step are untouched
=========== ================================= ================================================

From the fourth rising edge of ``clk`` after ``rst_n`` falls until every tile has cleared its rings,
``ingress_ready``, ``step_ack`` and ``egress_valid`` are low, and APB accesses to ``clk`` registers end
at once with ``apb_pslverr``.
From the fourth rising edge of ``pclk`` after ``presetn`` falls until it rises, ``apb_pready`` is
low. A tile access in flight at an APB reset is abandoned and its late response discarded.

7 Chip rules
============

The synaptic event carries no step number, so the sequencer and the router must keep these rules
for every cluster (the specification, section 5.3).

1. Every event of the step-s spikes is accepted by its cluster by the third rising edge of ``clk``
   after the one at which that cluster samples ``step_req`` high for step s + 1. A sequencer that
   raises ``step_req`` only after all of them have been accepted keeps this rule with margin.
2. No event of a step-(s + 1) spike is presented to a cluster before the fourth rising edge of
   ``clk`` after the one at which that cluster samples its ``step_req`` for step s + 1 high.
3. After a core reset of a cluster, the sequencer abandons the step in progress there, drops that
   cluster's ``step_req`` and keeps it low until software has loaded the cluster and set
   ``CTRL.RUN``.

After reset, software reads ``STATUS`` until the read ends without ``apb_pslverr``, loads the tables with broadcast window
writes to ``0x2400 + j``, the population parameters with broadcast writes, and the state banks with
the fill command followed by individual state writes. It loads tables, parameters and state only
while ``STATUS.BUSY`` is clear. It then writes ``CTRL`` with RUN and the cluster ID, and loads
``STEP`` if the first step is not 1.

8 Open items and unchecked views
================================

The kit gives the fakerams a typical timing view only. The flow derates the macros by 10% early and
late, but every path through a fakeram, every tile timing view and every figure of the clock budget
sheet that involves an SRAM clock pin rests on that view, so those figures are estimates. The
fakerams have no layout in the kit, so the GDS leaves them as empty cells.

Release 1.3 has no open item of its own. Releases 1.1 and 1.2 keep the skew within each tile of
60.9 to 61.1 ps at SS against the tile's 60 ps, which ECO 2 mends in release 1.3 (section 11), and
the cluster of release 1.1 does not read ``apb_penable`` (section 10).

The following were not checked for the hand-off views.

- The netlists with physical cells have not themselves been compared by LVS.
- The hand-off SPEF comes from the flow's extraction. The sign-off command
  extracts its own parasitics, and its timing at both levels passed.

9 Accuracy of the tile views
============================

The cluster times itself with each tile as its timing view (``npe_tile_CORNER.lib``) and its
abstract, while the flat timing reads both netlists and the SPEF of each tile copy. The tables set
the worst slack of the paths across each tile's boundary in the two against each other, setup at SS
and hold at FF, in functional and in scan shift mode. A path into the tile passes one of the tile's
data inputs and a path out of it one of its outputs. The figures come from the layouts of the release
build of 1.3 and are listed by ``make skew-checks``. Both timings count the port budgets from the
same spine register, picked with the wires annotated. The difference is the view's slack minus the
flat slack, so a positive difference is slack that the view promises and the flat timing does not
find. The functional mode gives the following figures.

========= =============== ======== ======== ========== ======== ======== ==========
Tile      Direction       Setup SS Setup SS Difference Hold FF  Hold FF  Difference
                          view     flat                view     flat
========= =============== ======== ======== ========== ======== ======== ==========
u_tile_sw into the tile   106.0    103.6    +2.4       60.1     61.7     -1.6
u_tile_sw out of the tile 89.9     93.2     -3.3       42.6     41.2     +1.4
u_tile_se into the tile   115.7    114.3    +1.5       55.3     55.7     -0.5
u_tile_se out of the tile 99.8     102.5    -2.7       45.4     44.9     +0.6
u_tile_nw into the tile   121.0    121.3    -0.3       24.2     23.8     +0.4
u_tile_nw out of the tile 72.9     73.4     -0.5       49.7     50.2     -0.5
u_tile_ne into the tile   167.4    167.8    -0.4       27.5     26.9     +0.6
u_tile_ne out of the tile 128.9    129.1    -0.1       45.3     45.4     -0.2
========= =============== ======== ======== ========== ======== ======== ==========

In scan shift mode (``flow/constraints/cluster_shift.sdc``, ``scan_en`` held at 1, both clocks at
100 MHz) the views are the same. They are written in functional mode, yet they keep the setup and
hold checks of every ``scan_in`` pin and the clock arcs to every ``scan_out`` pin, because the scan
flops check their scan input whatever ``scan_en`` holds. The shift mode gives the following figures.

========= =============== ======== ======== ========== ======== ======== ==========
Tile      Direction       Setup SS Setup SS Difference Hold FF  Hold FF  Difference
                          view     flat                view     flat
========= =============== ======== ======== ========== ======== ======== ==========
u_tile_sw into the tile   6356.0   6353.6   +2.4       60.1     61.7     -1.6
u_tile_sw out of the tile 6386.2   6390.3   -4.0       42.6     41.2     +1.4
u_tile_se into the tile   6365.7   6364.3   +1.5       55.3     55.7     -0.5
u_tile_se out of the tile 6349.8   6352.5   -2.7       45.4     44.9     +0.6
u_tile_nw into the tile   6430.8   6431.1   -0.3       24.2     23.8     +0.4
u_tile_nw out of the tile 6608.0   6608.1   -0.1       49.7     50.2     -0.5
u_tile_ne into the tile   6488.2   6488.6   -0.4       27.5     26.9     +0.6
u_tile_ne out of the tile 6614.0   6613.9   +0.1       45.3     45.4     -0.2
========= =============== ======== ======== ========== ======== ======== ==========

All times are in ps. No difference exceeds 4.0 ps, well inside the 8 ps of hold uncertainty. An
integrator can therefore take the views' slack at a tile boundary as correct to within about 4 ps at
these two corners, in both modes. The views are optimistic by up to 2.4 ps for setup into a tile and
1.4 ps for hold out of it. The hold columns of the two modes are equal, since hold depends neither on
the period nor on the zero minimum budgets. Only the worst path of each row was compared, the TT view
and hold at SS were not, and the tiles' inner timing still rests on the typical-only fakeram view
(section 8).

10 APB port with ECO 1
======================

ECO 1 changes the APB slave on the routed cluster of release 1.1, and its views are in
``build/handoff/cluster-eco1`` (``make eco-handoff``), with the same files as the cluster's folder. The
ports, pins, outline and tiles are those of release 1.1, and so are the tile's views. The slave of
ECO 1 is the one in the RTL of release 2.0, and the interface, section 1.1, gives its outcome in
every case. The slave of release 1.1 and the change that ECO 1 made to it are described below.

The slave of release 1.1 takes a transfer when it is idle and samples ``apb_psel`` high. With an APB3
master that is the rising edge that ends the setup phase, where the address, direction and write
data are captured. The slave does not read ``apb_penable``. This is safe with any master that keeps
to APB3, because the slave leaves its idle state only at the end of a setup phase and returns to it
at the completing edge. It is busy while the master is in the access phase, so ``apb_pready`` cannot
rise in a setup phase, and no transfer is taken twice. A master that starts an access phase without
a setup phase, or drops ``apb_psel`` before ``apb_pready``, is not detected. A setup phase at one of
the first two ``pclk`` edges after ``presetn`` rises is not seen by the slave, which then takes the
transfer in its access phase with wait states. ``apb_penable`` has no load in that netlist and is
the one unconstrained endpoint of the cluster's timing.

ECO 1 closes these gaps, and the slave then reads ``apb_penable``. A transfer is still taken at the edge
that ends its setup phase, now where the slave samples ``apb_psel`` high and ``apb_penable`` low, so
with an APB3 master the port behaves as in release 1.1 and has the same wait states. An access phase
without a setup phase is refused with ``apb_pslverr`` and has no effect, and a transfer whose master
drops ``apb_psel`` before ``apb_pready`` gets no ``apb_pready``, although its register access is done
once. A setup phase that the slave cannot take at once, because it is busy or in reset, is recorded
and taken at the slave's first idle edge. ``apb_penable`` now has a path to registers of ``pclk``
and keeps its budget of 2.5 ns.

11 Tile clock with ECO 2
========================

ECO 2 changes three clock buffers inside the routed tile of release 1.1, and release 1.3 is the
cluster of release 1.2 with that tile. The tile's views are in ``build/handoff/tile-eco2`` and the
cluster's in ``build/handoff/cluster-eco2`` (``make skew-handoff``), with the same files as the
folders of release 1.1.

Nothing changes at the ports of either level. The tile's LEF, netlist connections, placement and
wiring are those of release 1.1. Three SRAM clock pins in each tile are clocked about 8 ps later at SS
and 3 ps later at FF, so the tile's Liberty views give a later earliest clock tree path (6.7 ps at
SS) and the same port timing. The tile's GDS differs only in the implant layers of those three
buffers. The skew within each tile is 54.4 to 54.6 ps at SS and 45.8 ps at FF, and the clock budget
sheet of release 1.3 is in its cluster folder and committed as ``runs/clock_budget_1_3.rst``.

The resolved functional SDC of release 1.3 (``npe_cluster_func_resolved.sdc``) holds ``scan_en`` at 0
by case analysis, as that of release 1.1 does. The one in the folder of release 1.2 leaves
``scan_en`` free with a zero input delay and a two-cycle multicycle path, so that it times the shift
paths in functional mode too. An integrator that took that file should take release 1.3's.

12 Release 2.0
==============

Release 2.0 is a new layout of both levels, built by the head of the repository. Its ports, pins,
outlines, keep-out, grid and port budgets are those of release 1.3. The following changes reach the
hand-off.

- The APB slave of ECO 1 is now in the RTL, so the port behaves as section 10 describes, and the
  cluster's netlist and layout come from it directly.
- Both levels carry spare cells (specification, section 8.3): 448 in each tile and 540 in the spine.
  Each hand-off folder lists them in ``npe_tile_spares.tsv`` or ``npe_cluster_spares.tsv``, with the
  level, instance, cell type, place in um and orientation. Their inputs are tied low through
  ``TIELOx1`` cells of their own group and their outputs are open. The spare flops (``SDFHx1``) have
  their clock tied low and stand in no scan chain.
- The tile's SRAM clock chains are sized in the routed repair stage to the bounds of the
  specification, section 9.1, and the final stage fails above a spread of 56 ps. The clock budget
  sheet of release 2.0 is in both folders and committed as ``runs/clock_budget.rst``.

The clock figures of section 4.3 become the following in release 2.0, from the flat timing of its
build (``make check-clocks``, ``make clock-budget``).

=================================================== ========= =========
Figure                                              SS (ps)   FF (ps)
=================================================== ========= =========
Mean arrival at the spine's ``clk`` registers       406.6     241.2
Latest sink from the ``clk`` pin (limit 650)        445.6     293.7
Skew within a tile (limit 60)                       55.7      53.0
Skew across the hierarchy (limit 120)               62.5      69.3
=================================================== ========= =========

13 Release 2.1
==============

Release 2.1 is release 2.0 with a metal-only ECO on its routed cluster. The tile, its views and its
hand-off folder are those of release 2.0, and the cluster keeps its ports, pins, outline, cells,
fillers, grid and clock tree. The ECO changes wires and vias on M1, V1, M2, V2 and M3 alone, five
masks where each layer is one mask, and every layer from V3 up and every base layer is the same as
in release 2.0 (specification, section 8.4). ``make eco-handoff`` builds the cluster's views into
``build/handoff/cluster-eco3``, with the same files as the cluster folder of release 2.0 and a second
spare table. Release 2.1 is not yet signed off by a release build (README). The following changes
reach the chip.

- A read of ``DROPS`` returns the count and restarts it (interface, section 3.1). Every read does, a
  debugger's included, and the values of successive reads add up to the drops between them.
  Software of release 2.0 that read the count and then wrote 0 still works, but loses the drops in
  between. A write of ``DROPS`` still replaces the count.
- ``ID`` bits 7:4 hold METAL, the metal revision: 0 in release 2.0 and 1 in release 2.1, so ``ID``
  reads 0x4E504314. Software identifies the part by bits 31:8 and takes ``LANES`` from bits 3:0.
- ``npe_cluster_spares.tsv`` lists the spares that remain, 526 cells: the 540 of release 2.0 less the
  15 that the fix took, and the inverter that it cut out (``_29598_``, output open, input still on
  its net), which joins group 09. Two columns give each cell's group and whether it is a spare or a
  cut cell. ``npe_cluster_spare_regions.tsv`` counts what remains by group and cell type. Group 09 of
  the spine's west column, beside the core registers and the drop count, has 1 ``AO32x1``, 1
  ``NAND2x1``, its ``OAI22x1``, ``XOR2xp5``, ``BUFx4f`` and two ``SDFHx1`` left, with no inverter,
  ``NOR2x1`` or ``AOI22x1``, and group 19 across the spine has 1 ``INVx2`` left.
- Three nets of release 2.0 that lost a pin keep their wiring above M3 as a stub beyond the cut
  (``net1507``, ``net3864``, ``_08374_``), which LVS and the extraction see as part of the net.

14 Release 2.2
==============

Release 2.2 is a new layout of both levels, built by the head of the repository from RTL that
contains the ``DROPS`` restart of release 2.1 and three mends. Its ports, pins, outlines, keep-out,
grid, spare plan and port budgets are those of release 2.0. The following changes reach the chip.

- ``ingress_ready``, ``step_ack`` and ``egress_valid`` are low from the fourth rising edge of ``clk``
  after ``rst_n`` falls (section 6). In release 2.0 they could still be high at that edge, so that a
  beat taken there was lost and a spike taken there left a unit in reset.
- The lanes no longer pause while the egress takes every spike at once (specification, section 3.2).
  Each tile's spike queue holds 12 spikes a lane in place of 8.
- ``UPDATE_CYCLES`` counts every cycle from the first to the end of the last index slot of a step,
  pauses included (interface, section 4), so ``updates_per_cycle`` shows a pause.
- A read of ``DROPS`` returns the count and restarts it, as in release 2.1, and ``ID`` bits 7:4 hold
  REV, the revision, which reads 2, so that ``ID`` reads 0x4E504324.
- The spare lists of both folders are those of the new layout, with every spare of the plan
  (448 in each tile, 540 in the spine), since no ECO has used any.


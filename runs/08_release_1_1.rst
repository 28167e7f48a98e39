==============================
Run 08: release build of 1.1
==============================

1 Build
=======

Commit af6e871, which carries the four changes below, was cloned into an
empty folder with an empty build folder, and ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` was run there. It synthesized both levels and laid
out the tile and then the cluster to GDS in about 40 minutes. Its first
sign-off run of the tile was killed by the kernel when the machine ran out
of memory, with other runs beside it, and those runs were stopped.
``make signoff`` was then run again in the same folder. Its layouts were up
to date, so it began with the sign-off runs, the tile's and then the
cluster's, each whole and on twelve cores, and then built the hand-off
folders and ran every own check.

The layouts are those of the scratch builds with which the changes were
tried: the tile's DEF and GDS of the scratch build equal the release build's
byte for byte, so the partial runs on it below are runs on the release's
tile.

2 Kit DRC at the table macros
=============================

A clean checkout of aff6f26, the head after release 1.0, failed the
cluster's ``drc`` with 270 markers of one rule, while the tile's own run
passed::

    fail rule/M4.W.3: 270 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (60.03, 218.93) in npe_cluster

Every marker is an edge of an M4 shape 0.216 um wide and 96 nm tall over a
table macro (``fakeram7_64x28``). The denser grid of runs/06 had widened the
table straps on M5 from 0.12 to 0.216 um, and for that width the power-grid
generator chose the kit's wide power via (``M5_M4widePWR0p864``), two rows of
cuts that fill the bar's full 96 nm height. In the tile's GDS the macros are
black boxes, so the landing stands alone there. 1,280 such shapes were
counted in the tile's GDS of aff6f26, and none in that of release 1.0, whose
0.12 um straps took the plain via ``VIA45_1_2`` with a 24 nm landing.

The tile's own run cannot see the fault, since at the tile the sign-off
command fills each black box with its LEF pins, and the landing then merges
into the 96 nm bar. Window 88 of the partial tile run on aff6f26's layout
lay over lane 3's table macro and reported no M4.W.3 marker
(``scripts/drc_windows.py``). At the cluster the tile's GDS comes in whole,
with its black boxes empty.

The fix keeps the 0.216 um straps and bars the wide via for that connection
(``-dont_use_vias M5_M4widePWR.* -max_columns 2``). The generator then places
``VIA45_1_2``, two cuts in one row with a 24 nm landing, on every crossing of
a strap and a bar, as at the core's columns.
The vias have less cut area than the wide ones, and the tile's drop rose
from 0.321% to 0.417% on VDD and from 0.294% to 0.414% on VSS, both at lane
2's table macro, within the tile's 0.5%.

The drawn windows over the table macros are listed by
``scripts/drc_windows.py``. The tile's whole run of the release build (the
default draw) and a ``--only drc --seed 14`` run on the same layout passed,
and between them they checked a window over the table row of every lane.
Seed 14 was chosen after the draws of seeds 4 to 14 had been looked at and
their runs stopped, since most draws hold no window over a table macro.

=========== ============ ============================= ==========
Run         Lane         Window (um)                   Share of
                                                       the macro
=========== ============ ============================= ==========
default     3            87: 125.4 to 136.2            49%
seed 14     0            89: 9.1 to 19.9               58%
seed 14     1            77: 57.6 to 68.5              15%
seed 14     2            83: 96.3 to 107.2             36%
=========== ============ ============================= ==========

At the cluster, the release build's whole run drew windows over table macros
in three of the four tiles, among them window 174 over lane 1 of
``u_tile_sw`` from x 59.4 to 70.6 um, where aff6f26's run had reported its
first marker (60.03, 218.93). It found no marker of any judged rule
(section 6).

3 The cluster's setup figure
============================

On aff6f26's layouts the cluster's worst setup path at SS fell from +32.8 ps
(release 1.0) to +11.1 ps, and the flow's own final report read +22.8 ps on
the same path. Both worst paths run from an ingress port into the ingress
counter ``u_ingress.in_count_q``, with the port's 333 ps budget counted from
a spine register's clock pin. The two paths of the sign-off command's
reports compare as follows (ps, SS).

============================== ================== ==================
Part of the path               1.0: ingress_data  aff6f26:
                               [49] to count[7]   ingress_data[127]
                                                  to count[18]
============================== ================== ==================
Reference register's clock     443.2              447.9
Port pin to first cell         22.0 (8.9 fF)      3.2 (1.4 fF)
First cell                     HB1xp67, 43.4      HB1xp67, 101.1
                               (0.8 fF)           (10.7 fF, 201 ps
                                                  slew)
Rest of the data path          293.5              270.3
Capture clock, less setup      1167.9             1169.6
Slack                          +32.8              +11.1
============================== ================== ==================

The tile's grid changed nothing in the spine's netlist, but its new views
changed the timing that placement and repair saw, and so their choices.
On aff6f26 the cell at the port, ``rebuffer18``, was put in as a BUFx10 at
placement, sized to BUFx6f at the tree, and then resized to the hold delay
cell HB1xp67 by ``repair_design`` at global route. That weak cell drove the
10.7 fF of wire up the spine to the ingress logic, with a 201 ps slew, and
repair then added ``load_slew7322`` (BUFx3) behind it. The layout flow freed
the HB delay cells for every step, for the SRAM hold at the tile, and the
electrical and setup repairs took them as plain buffers. In aff6f26's cluster
804 of 1,439 HB cells were put in or sized by steps other than hold repair,
and 821 of 2,542 in its tile.

The fix bars the HB cells in every step but hold repair (``repair_hold`` in
flow/common/views.tcl). On the same RTL, the cluster's flow then read +31.7
ps of setup in place of +16.7 ps, with 488 fewer cells and hold cells at
0.84% of the cell area in place of 1.70% (runs in a scratch build, before
the release build).

The flow read 11.7 ps more than the sign-off command on aff6f26's path. Its
extraction gave the HB1xp67's net 10.06 fF against 10.69 fF, and the slew at
its output 188 ps against 201 ps, so that the delay cell and the two cells
behind it came out 11.3 ps shorter in the flow. The reference register's
clock was 2.1 ps earlier in the flow, and the capture clock 1.7 ps later in
sign-off. The difference comes from the slow edge, which turns a small
difference of capacitance into one of delay. The extraction is the router's
own with the platform's rules, which no layout script sets, so that part
stays. Without the slow edge the two read within 3 ps on the release build
(section 6).

4 The reset synchronizers' first stages
=======================================

The flow's timer did apply the 833 ps bound to the first stages of
``u_rst_sync``, ``u_prst_sync`` and ``u_prst_clk_sync``, but its own check
listed them as unconstrained endpoints, since a port without an input delay
starts no clocked path. The report of aff6f26's final layout reads::

    Startpoint: rst_n (input port)
    Endpoint: u_rst_sync.meta_q$_DFF_P_
    Path Group: path delay
                            833.0000  833.0000   max_delay
                                      686.7969   slack (MET)
    Warning: There are 4 unconstrained endpoints.
      apb_penable
      u_prst_clk_sync.meta_q$_DFF_P_/D
      u_prst_sync.meta_q$_DFF_P_/D
      u_rst_sync.meta_q$_DFF_P_/D

Both SDC files now give ``rst_n`` an input delay of 0 against ``clk`` and
``presetn`` one against ``pclk`` and one against ``clk``, and the
``set_max_delay`` with its written reason stands under them. The same layout
then reads::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_rst_sync.meta_q$_DFF_P_
                            833.0000  833.0000   max_delay
                                      686.7969   slack (MET)
    Warning: There is 1 unconstrained endpoint.
      apb_penable

The final stage now writes these reports for every build
(``reports/final_async_inputs.rpt``). Its count of unconstrained endpoints
read only the plural form of the timer's warning, so that one endpoint
counted as none. It reads both forms now and stops on a warning that it
cannot read, and the pending row holds ``apb_penable`` alone.
5 Flat timing in shift mode
===========================

``make flat-timing`` now times the scan shift mode (``scan_en`` at 1, both
clocks at 100 MHz) at SS and FF as well, one session a corner and mode, and
``make boundary-timing`` compares the tile views against flat timing in
both modes. The tile views, written in functional mode, keep the setup and
hold checks of every ``scan_in`` pin and the clock arcs to every
``scan_out`` pin, because the scan flops check their scan input whatever
``scan_en`` holds, so shift mode needs no views of its own. A case with the
cluster's branch to ``u_tile_se`` made 200 ps late must fail hold in shift
mode, and does (``make flat-timing-case``).

The release build gives the following flat figures (ps).

======== ====== =============== =============== =============== ===============
Mode     Corner Setup, all      Setup, ports    Hold, all       Hold, ports
======== ====== =============== =============== =============== ===============
func     SS     +9.6            +32.3           +19.6           +19.6
func     FF     +197.6          +197.6          +6.7            +6.7
shift    SS     +466.4          +689.7          +19.6           +19.6
shift    FF     +659.4          +766.3          +6.7            +6.7
======== ====== =============== =============== =============== ===============

Hold in shift mode equals hold in functional mode, since hold depends on
neither the period nor the zero minimum budgets, and holding ``scan_en`` at
either value removes no check of a scan flop. The worst hold path flat is
``apb_pwdata[2]`` into ``u_apb.wdata_q[2]`` at +6.7 ps, 0.2 ps below the
cluster's own flow figure.

6 Sign-off runs
===============

Both whole runs of the release build pass::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run took about 55 minutes on twelve cores and the cluster's about
70, most of it the cluster's ``drc`` on 414 of 2,070 windows. The main
figures against the release 1.0 build (runs/07) are given below.

=============================== ============ ============ ============ ============
Figure                          Tile 1.0     Tile 1.1     Cluster 1.0  Cluster 1.1
=============================== ============ ============ ============ ============
Setup, SS (ps)                  +10.5        +13.8        +32.8        +29.7
Hold, FF (ps)                   +9.7         +9.5         +8.8         +6.7
Static drop VDD, VSS (%)        0.593, 0.508 0.417, 0.414 2.16, 2.35   2.16, 2.35
Power of the workload, TT (mW)  151.2        151.1        621.4        620.6
Placed cells                    84,762       85,107       32,326       31,903
Cell area (um2)                 13,057       13,019       5,157        5,138
Kit DRC markers judged          0            0            0            0
Lines, branches covered (%)     100, 100     100, 100     99.85, 99.65 99.85, 99.65
Mutants, all and control        29/30, 16/20 29/30, 16/20 29/30, 18/20 29/30, 18/20
Checks passed, verdict          27, FAIL     28, PASS     28, FAIL     29, PASS
=============================== ============ ============ ============ ============

The cluster's worst setup path is again from an ingress port into
``u_ingress.in_count_q[18]``, now at +29.7 ps, and its flow read +31.7 ps.
Its worst hold path at FF runs from ``apb_pwdata[2]`` into
``u_apb.wdata_q[2]`` at +6.7 ps. The runs recorded their figures in
``runs/signoff.csv``.

7 Own checks
============

The own checks of ``make signoff`` on the release build gave the following
results.

=============================== ======================================== ========
Check                           Figure                                   Result
=============================== ======================================== ========
Hand-off folders                both levels, with the clock budget sheet pass
Floorplan and scan              utilization 63.0% (scan netlist), 64.6%  pass
                                placed; channels 10.1 um; 18 chains
Flow                            no negative slack, no router marker;     pass
                                ``apb_penable`` unconstrained (pending)
Hold cells, SLVT share          1.03% and 2.67% (tile), 0.84% and 0.14%  pass
                                (cluster)
Feed points                     234 VDD and 144 VSS as built             pass
Flat timing, both modes         setup +9.6 ps (SS), hold +6.7 ps (FF)    pass
Skew within a tile              60.9 to 61.1 ps at SS, limit 60          fail
Skew across the hierarchy       72.8 ps (SS), 59.9 ps (FF), limit 120    pass
Insertion                       444.5 ps (SS), 286.9 ps (FF), limit 650  pass
Clock budget sheet              written, with the tile skew marked       fail
Scan shift, both levels         4 chains, 14,131 flops; 18 chains,        pass
                                63,238 flops
Four-state after reset          both levels                              pass
IR split                        2.58% VDD, 2.76% VSS (tile 0.417% and     pass
                                0.414%, spine 2.16% and 2.35%)
=============================== ======================================== ========

The hand-off folders and the clock budget sheet stopped at first, since the
sheet could not read the plain input delays of ``rst_n`` and ``presetn``. The
sheet leaves them out now (commit 283585f, which changes no layout input),
and ``make handoff-folders clock-budget`` was run again in the same folder
with it. The folders were then complete, and the sheet was written with the
tile skew below marked as its one miss.

The skew within a tile is the one miss. The latest flop of each tile is
clocked 60.9 ps after the earliest SRAM clock pin at SS (54.9 ps in release
1.0): the flops' late arrivals spread over 23.8 ps against 19.4 ps, and the
SRAM pins lead by 3 ps more. The tile's grid and its repairs changed since
1.0, and which of them moved the tree was not isolated. The sign-off
command's own checks of skew at the port registers and of clock slew pass at
both levels. The miss stands in ``signoff/pending`` as ``hierarchy_skew`` and, for the
sheet, ``clock_budget_sheet``.

9 Failed or not checked
=======================

- The first sign-off run of the tile was killed when the machine ran out of
  memory, with scratch runs beside it; ``make signoff`` was run again in the
  same folder, with its layouts up to date.
- The hand-off folders and the clock budget sheet failed in that run on the
  asynchronous inputs' delays and were made again after the fix above.
- The skew within a tile misses its 60 ps by up to 1.1 ps, so release 1.1 is
  not signed off.
- At the tile, the table rows of every lane were checked between two draws,
  but no draw covered a whole table macro; the cluster's run covered table
  macros in three tiles only. The draws of seeds 4 to 13 were looked at and
  their runs stopped.
- The flow's extraction still reads a slow edge more kindly than the
  sign-off command's; it was not changed.


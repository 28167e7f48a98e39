=====================================
Run 10: tile clock ECO (ECO 2)
=====================================

1 Cause
=======

The skew within each tile of releases 1.1 and 1.2 is 60.9 to 61.1 ps at SS
against the tile's 60 ps (runs/08, section 8). The tile's own clock report
of its final layout gives the two ends of that spread:

.. code-block:: text

    sinks                      count      min     mean      max
    registers clk              14131    240.3    247.8    263.9
    macros                        16    203.0    211.8    217.4
    spread of clk                        60.9

The latest flops are the configuration registers (``u_cfg.params``) and a
few lane registers on the leaves under ``clkbuf_5_28__f_clk``, 261 to 264
ps. The earliest sinks are three SRAM clock pins, each at the end of a
chain whose last two buffers are ``BUFx12f`` at low Vt.

================================= ========= ============= ==================
SRAM                              Clock     Lead on its   Before the latest
                                  (ps, SS)  launch (ps)   flop (ps)
================================= ========= ============= ==================
``gen_lane[1].u_lane.u_ring1``    203.0     41.1          60.9
``gen_lane[0].u_lane.u_ring0``    204.3     41.8          59.6
``gen_lane[1].u_lane.u_ring0``    206.1     38.0          57.8
================================= ========= ============= ==================

The routed repair stage sizes each chain against the mean arrival of the
registers that launch into its SRAM, aiming at a lead of 35 ps, and leaves
a chain alone once the lead is within 30 to 40 ps. It does not look at
the latest flop of the tile. The stage's log shows the two chains outside
the band now as in it when it sized the others, so the repair and routing
that follow in the same stage, or the final extraction, moved them out. The
third is in its band but still too early for the tile's latest flop.

2 Change
========

ECO 2 is one stage on the routed tile of release 1.1 and the flow's SS
extraction of it, in ``build/tile-eco2/``. Each SRAM clock pin that is
clocked more than 56 ps before the latest flop gets the last buffer of its
chain at regular Vt, and the one before it too if that is not enough. A
cell of one drive has the same outline, pins and wiring shapes at every
Vt in this kit, and differs only in its implant layers, so no cell moves
and no net is routed again. 56 ps leaves 4 ps of the limit for the
cluster's slew at the tile pin (0.2 ps between instances) and for the
difference between the flow's extraction and the sign-off command's.

Speeding up the latest leaves instead would have moved the clock of about
240 flops and every path between them, and an upsized chain buffer would
have needed legalisation and new wires.

The files of the ECO are listed below.

======================================= ==========================================================
File                                    Content
======================================= ==========================================================
``flow/tile/eco_skew.tcl``              the stage on the routed tile
``tools/eco_skew.mk``                   the stage, parasitics, views one corner a session, GDS,
                                        hand-off folders, equivalence and own checks
``flow/common/resolved_sdc.tcl``        the functional SDC of a routed database
``signoff/tile-eco2.toml``              the ECO's sign-off, with the locked tile limits,
                                        ``[frozen]`` and the ECO's targets
``signoff/cluster-eco2.toml``           the sign-off of the cluster of release 1.3
======================================= ==========================================================

The stage changed the three buffers below, one each, and reached a spread
of 54.5 ps at SS.

.. code-block:: text

    eco_skew: latest flop at 263.9 ps, SRAM clock pins from 207.9 ps
    eco_skew: ram_clock_0_buffer_4 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    eco_skew: gen_lane\[0\].u_lane.u_ring0.u_macro clocked at 212.0 ps, was 204.3, leads its launch by 34.0
    eco_skew: ram_clock_4_buffer_4 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    eco_skew: gen_lane\[1\].u_lane.u_ring0.u_macro clocked at 213.8 ps, was 206.1, leads its launch by 30.3
    eco_skew: ram_clock_5_buffer_4 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    eco_skew: gen_lane\[1\].u_lane.u_ring1.u_macro clocked at 210.9 ps, was 203.0, leads its launch by 33.2
    eco_skew: skew 54.5 ps, latest flop 263.9 ps

Every one of the 16 SRAMs now leads its launching registers by 30.3 to
36.7 ps at SS, within the plan's 30 to 40 ps. The cluster of release 1.3 is
the routed cluster of release 1.2 with the new tile: its layout, netlist
and parasitics are those of ECO 1, and its GDS is streamed again with the
new tile's. The tile's LEF is unchanged (the make rule compares it). Its
Liberty views differ in the earliest clock tree path, by 6.7 ps at SS.

3 Targets and results
=====================

The targets were set in ``signoff/tile-eco2.toml`` before the sign-off run,
from the stage's listing. The figures are those of the sign-off command's
whole run of ``tile-eco2`` (section 4).

============================== ================ ===========================
Target                         Bound            ECO 2
============================== ================ ===========================
Cells added                    0                0
Cells removed                  0                0
Cells resized                  at most 6        3
Cells moved                    0                0
Nets rerouted                  0                0
Frozen ports, pins, pin order, unchanged        pass, with the 3 buffers
outline, clock tree, placement                  listed as clock-tree
                                                exceptions
Setup slack (SS)               at least 11.8 ps 13.8 ps (1.1: 13.8 ps)
Hold slack (FF)                at least 8.5 ps  9.5 ps (1.1: 9.5 ps)
============================== ================ ===========================

The skew within each tile and across the hierarchy, from flat timing of
the cluster with its four tiles (``make skew-checks``), is given below in
ps.

============================== ============== ============== ==============
Figure                         Release 1.2    Release 1.3    Limit
============================== ============== ============== ==============
Skew within a tile, SS         60.9 to 61.1   54.4 to 54.6   60
Skew within a tile, FF         45.8           45.8           60
Skew across the hierarchy, SS  72.8           66.3           120
Skew across the hierarchy, FF  59.9           59.9           120
Insertion, SS and FF           444.5, 286.9   444.5, 286.9   650
============================== ============== ============== ==============

The delayed SRAMs are clocked 2.6 to 2.8 ps later at FF, and the hold slack
at their inputs falls from 27.1, 30.8 and 42.3 ps to 24.5, 28.1 and
39.5 ps. Their read paths keep more than 150 ps of setup slack at SS. The
worst paths of the tile and of flat timing did not change. In functional
mode flat setup is +9.6 ps at SS and flat hold +19.5 ps at SS and +9.7 ps
at FF, and in shift mode setup is +466.0 ps at SS and hold +9.7 ps at FF.

4 Sign-off
==========

Commit ac74870 was cloned into an empty folder with an empty build folder.
``make tile-handoff cluster-handoff eco-handoff skew-handoff`` built both
levels, ECO 1 and ECO 2 there in about 17 minutes, and
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` then ran the sign-off
command on each level and every own check, finding the layouts up to date.
The DEF and GDS files of every level and ECO equal, byte for byte, those of
the scratch build on which the stage was developed::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tile-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster-eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO's ``frozen`` (7 items, 3 clock-tree exceptions) and ``goals`` (9
items) passed at the tile. The cluster's ``levels`` check read the tile's
run. The sign-off figures of ECO 2 equal those of release 1.1 at the tile
(setup +13.8 ps, hold +9.5 ps) and those of ECO 1 at the cluster (setup
+30.8 ps, hold +12.6 ps).

``make skew-checks`` then ran on release 1.3 and passed every check: the
frozen list (3 clock-tree names as edited), the flow check of the ECO's tile
(no negative slack, no router marker, no unconstrained endpoint), hold cells
(1.03% and 0.81%) and SLVT share (2.67% and 0.14%), flat timing in both
modes, the skew and insertion of section 3, the tile views against flat
timing (largest difference 4.0 ps, none over the 8 ps hold uncertainty), and
the scan shift and four-state simulations of both final netlists. The
equivalence of the ECO's tile netlist with the RTL (``make skew-equiv``,
which CI runs) was proved on the scratch build, whose netlist is the same;
the tool's verdict line is quoted in the equivalence notes of the tools
folder (tools/equiv.rst, section 5).

``make signoff`` as a whole ended with an error, since the own checks of
releases 1.1 and 1.2 that it also runs still fail on their tile skew
(60.9 to 61.1 ps) and their clock budget sheet, as ``signoff/pending``
lists. Every other own check of those releases passed again.

5 Found on the way
==================

The SDC that ECO 1 wrote beside its database, and that the hand-off folder
of release 1.2 carries as ``npe_cluster_func_resolved.sdc``, leaves
``scan_en`` free, since the ECO's repair session reads the constraints as
the layout flow does. The clock budget sheet could not read its plain input
delay on ``scan_en``. Release 1.3 writes the cluster's functional SDC again
from the same database with ``scan_en`` held at 0, as the final stage of
release 1.1 does, and hands that off; the folder of release 1.2 is left as
it was built.

The first whole run of ``tile-eco2`` failed only its ``record`` check,
since ``runs/signoff.csv`` had no row for the new configuration yet.

6 Not run
=========

The sign-off command's release bars (``--release``) were run on the tile
of release 1.3 alone, in the same build after ``make signoff``
(``signoff run signoff/tile-eco2.toml --release -j 12``), and it gave
``SIGNOFF PASS tile-eco2: 30 passed``, its ``record`` check comparing the
figures just recorded. The cluster's run with them was not made. The clean build and the sign-off runs were made by two calls of make
in the same folder, not by one. The three delayed SRAMs were not traced
further than their chains: why the repair stage of release 1.1 left two of
them out of their band was not isolated. The tile's picture is the same as
that of release 1.1, byte for byte, since a change of Vt does not show.

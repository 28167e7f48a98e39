=====================================
Run 09: APB access-phase ECO (ECO 1)
=====================================

1 Change
========

The APB slave of release 1.1 does not read ``apb_penable``. ECO 1 changes it
so that a transfer is taken at the end of its setup phase, or at the slave's
first idle edge after a setup phase that it could not take at once, and an
access phase without a setup phase is refused (Darmstadtium-NPE interface,
section 1.1). The change is made on the routed cluster of release 1.1. The
frozen RTL and layout scripts stay as they are, so that ``make`` still
rebuilds the 1.1 database, and the ECO is one stage of its own on that
database, in ``build/cluster-eco1/``.

======================================= ==========================================================
File                                    Content
======================================= ==========================================================
``eco/apb_access_phase_rtl.patch``      the RTL change of ``npe_apb_slave``: the recorded setup
                                        phase, the refusal of a stray access phase and the
                                        dropped-select flag
``eco/apb_access_phase_tb.patch``       the bench cases of the interface, section 1.1
                                        (Darmstadtium-NPE cluster verification, section 3.2)
``tools/eco.mk``                        patched copies, synthesis, cone edits, the layout stage,
                                        parasitics, GDS, hand-off folder and own checks
``scripts/eco_cones.py``                the changed registers and the edits, as a Tcl script
``flow/cluster/eco_apb.tcl``            the layout stage on the routed database
``signoff/cluster-eco1.toml``           the ECO's sign-off, with the locked cluster limits,
                                        ``[frozen]`` and the ECO's targets
======================================= ==========================================================

2 Stage
=======

The patched RTL is synthesized with the cluster's script and constraints.
``scripts/eco_cones.py`` compares each register of ``u_apb`` between the two
synthesized netlists by the function of its data cone, back to registers and
ports, with the inputs of AND-OR gates taken in any order. 54 registers
changed (address, write data, direction, state, request, ready and error)
and two are new (``pending_q`` and ``dropped_q``). The cones of these 56
registers, 136 gates, are copied into the routed database and joined to its
nets by register and port name. ``apb_penable`` gets a port buffer, since it
had no load. The data pins of the changed registers move to the new cones,
and the 95 gates that then drive nothing are removed, among them 51 AO32
muxes and 24 hold buffers of the old cones. The new registers take the scan
flop and join the ``pclk`` chain ahead of the first register of ``u_apb``,
and its ``pclk`` leaf and scan enable.

The stage then places each new cell at the mean place of the cells it
connects to, locks every cell of the start, repairs electrical rules, setup
and hold without moving a cell, legalizes, and routes again only the nets
whose pins changed or moved.

3 Targets and results
=====================

The targets were set in ``signoff/cluster-eco1.toml`` from the patch before
the run. The figures below come from the stage on a scratch build whose
layouts equal those of the release 1.1 build (the same inputs, and the
tile's DEF identical byte for byte), and from partial sign-off runs on it.

============================== ================ ===========================
Target                         Bound            ECO 1
============================== ================ ===========================
Cells added                    at most 200      141
Cells removed                  at most 150      95
Cells resized                  at most 20       0
Cells moved                    0                0
Nets rerouted                  at most 450      307
Frozen ports, pins, pin order, unchanged        pass, with the 2 new
outline, clock tree, placement                  registers and 95 removed
                                                gates listed as exceptions
Router markers                 0                0
Unconstrained endpoints        0                0 (1.1: ``apb_penable``)
============================== ================ ===========================

The flow's own timing of the cluster before and after the ECO is given below
(ps, 5% derates).

======== ============== ============== ============== ==============
Layout   Setup SS       Hold SS        Setup FF       Hold FF
======== ============== ============== ============== ==============
1.1      +31.7          +20.6          +195.3         +6.9
ECO 1    +31.7          +20.6          +195.3         +10.3
======== ============== ============== ============== ==============

The worst setup path is not in the APB slave and did not change. The worst
hold path at FF of release 1.1 ran from ``apb_pwdata`` into the write data
registers, whose cones the ECO replaced; after it the worst is an ingress
path.

The following checks ran on the ECO's cluster and passed: the sign-off
command's ``bench`` on the patched RTL and bench (12 runs, 16 items),
``frozen`` and ``design``; the equivalence of the ECO's final netlist with the
patched RTL (``make eco-equiv``, equivalent with ``scan_en`` at 0); and the
flow's own final checks. Coverage and the drawn mutants on the patched RTL
passed in a run of the sign-off command with the bench cases added (lines
99.85%, branches 99.65%, mutants 29 of 30 and 18 of 20). Its first draw left
one mutant in the slave alive, ``take`` stuck at 1 in the capture of the
request fields, which shows only when the bus changes while a back-to-back
transfer still waits to send its request; the bench's dropped transfers now
change the bus at the drop, and the second draw caught it.

4 Release build
===============

Commit 77a9fda was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was run there. It
built the tile, the 1.1 cluster and the ECO, and ran the sign-off command on
each and every own check, on the ECO's cluster too::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's ``frozen`` (7 items, 2 clock-tree and 95 placement exceptions)
and ``goals`` (9 items) passed. Its sign-off slack is +30.8 ps setup at SS
and +12.6 ps hold at FF. The stage's changes equal those of the scratch
build: 141 cells added, 95 removed, none resized or moved, 307 nets
rerouted; the flow's figures are those of section 3.

``make eco-checks`` ran: the frozen check, the flow check (no negative slack,
no router marker, no unconstrained endpoint), cells, flat timing in both
modes (functional setup +9.6 ps and hold +19.5 ps at SS, setup +197.6 ps
and hold +9.7 ps at FF), insertion, the scan shift and four-state netlist
simulations passed. The skew within each tile failed, 60.9 to 61.1 ps at SS
against 60 ps, as in release 1.1, since the tiles are unchanged, and the
clock budget sheet carries the same miss. Release 1.2 is therefore not
signed off.

5 Not run
=========

The sign-off command's release bars (``--release``) were not run on the
ECO's cluster. The tile skew was traced only as far as the tile's stage
reports: the spread of registers and SRAM clock pins is 45.9 ps after the
tree, 64.7 ps after global routing and 78.5 ps after routing, and the
routed repair stage's resizing of the SRAM clock chains brings it to
60.9 ps, with two SRAMs left leading by 41.1 and 41.8 ps, beyond their
30 to 40 ps band.

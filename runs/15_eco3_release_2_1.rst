=====================================
Run 15: ECO 3, the metal fix of 2.1
=====================================

1 What changed
==============

Release 2.1 lets software read and restart ``DROPS`` in one transfer, and
``ID`` gains the metal revision METAL (interface, sections 3 and 3.1). The
change is a metal-only ECO on the routed cluster of release 2.0, made with
its spare cells (specification, section 8.4). The RTL and bench changes are
the patch ``eco/drops_restart.patch``, and the ECO is the stage
``make eco-layout``, in ``build/cluster-eco3``. The figures below come from
the build folder of the development of the ECO, whose release 2.0 levels
are those of the release build of 2.0, stage for stage.

2 The case on release 2.0
=========================

The new bench test ``drops_restart`` samples and restarts the count while
ingress drops events in almost every cycle. On the RTL of release 2.0, where
software must read and then write 0, it fails (``make eco-drops-case``):

.. code-block:: text

    drops_restart: ID 4e504304, METAL 0, so the count restarts by a read and a write of 0
    drops_restart: 151 samples, 150 of them nonzero, sum 19837, drops counted 39384
    ERROR: ... cycle 11966: sum of 151 DROPS samples 19837, drops counted 39384, difference 19547 (drops lost)
    BENCH FAIL

On the patched RTL the same test gives 151 samples with a sum of 21,379
against 21,379 drops counted, and ``BENCH PASS``.

3 Spares and cells
==================

The fix takes 15 spares of the spine and cuts the output of one inverter
(``_29598_``, the last inverter of ``rdata_q[4]``), which joins group 09.
No cell is added, removed, moved or resized. The table gives what each group
that the fix used held and what it took.

=========== ====================== ====================== ====================
Cell        Group 09 held, took    Group 19 held, took    Left after the fix
=========== ====================== ====================== ====================
``AO32x1``  4, 3                   4, 0                   1 and 4
``INVx2``   4, 4                   4, 3                   0 and 1
``NOR2x1``  2, 2                   2, 0                   0 and 2
``AOI22x1`` 2, 2                   2, 0                   0 and 2
``NAND2x1`` 2, 1                   2, 0                   1 and 2
=========== ====================== ====================== ====================

Both groups also keep their ``OAI22x1``, ``XOR2xp5``, ``BUFx4f`` and two
``SDFHx1``. The spare list of the hand-off folder holds 526 cells, the
plan's 540 less 15 plus the cut inverter.

4 Wiring and masks
==================

The first layout routed every changed net again from nothing on M2 and M3.
It passed the router's DRC, but the sign-off ``frozen`` check failed on V3
to M7, since 15 nets of release 2.0 had wiring there that the reroute took
away:

.. code-block:: text

    fail layer/V4: 5 changes: _00307_ (VIA45 gone from 220.716 251.82), _07923_ (VIA45 gone ...
    fail layer/M7: 1 changes: net1507 (VIA67 gone from 218.96 219.6)

Letting the router complete a net's kept wiring did not serve either: with
the old wire left as it was, it rerouted half of a net on M2 and M3 and
dropped the wire above, and with the old wire held as the net's own special
wiring it treated that wiring as an obstruction of the net's pins. The ECO
therefore keeps the wiring of the start's nets line for line, cuts out on M1
to M3 the branches that served only lost pins (``scripts/trim_nets.py``),
and routes each gained pin as a branch to a temporary pin on the net's
nearest segment on M2 or M3, with every other net within 15 um held as
special wiring. Nets that lie on M1 to M3 alone, and the new nets, are routed
whole. ``make eco-layers`` then gives the following.

.. code-block:: text

    35 nets changed; pieces by layer: M1 102, M2 788, M3 585, V1 102, V2 390
    PASS  every change lies on M1,V1,M2,V2,M3

The fix changes 5 layers, M1, V1, M2, V2 and M3, and so 5 masks where each
layer is one mask. The 35 nets are 15 new nets, 4 spare tie nets, 15 nets of
release 2.0 and the cut inverter's output net, which is gone. Three nets of
release 2.0 that lost a pin keep a stub above M3 (``net1507``,
``net3864``, ``_08374_``); the router's wiring check lists their 16 dead
ends and nothing else, its DRC over the die gives 0 violations and the
antenna check 0.

5 Timing of the new paths
=========================

The clear reaches every count bit, and bits 3:0 take a multiplexer after
their last gate, on the path from ``drop_count_q`` through the adder and the
saturation term, the latest into the count. With an ``AO32x1`` for each low
bit the flow's timing at SS missed by 4.8 ps at ``drops_q[2]``, where
release 2.0 had 124 ps:

.. code-block:: text

    _29981_/Y (OA331x1)           82.99  1103.41   drives 14 um to the spare
    spare_09_AO32x1_4/Y (AO32x1)  90.93  1194.34   drives 14 um back
    slack (VIOLATED)                        -4.78

Two changes brought it to +15.5 ps: the old value enters each multiplexer on
one pin, its term's other input being the clear's complement, and bits 2 and
3 take an ``AOI22x1`` with an inverter beside it, whose drive of the wire
back is the faster there. An AOI22 for every bit was tried and was slower on
bits 0 and 3 (-4.5 ps), and a fix that loads the low bits as a write was
dropped because an old net's wire over the low gates' pins left the router no
access to them.

6 Figures against release 2.0
=============================

The table compares the ECO's layout with release 2.0 (``make eco-checks``
and the ECO's whole sign-off run, against runs/14_release_2_0.rst).

=============================================== ============== ==============
Figure                                          2.0            2.1
=============================================== ============== ==============
Flow, cluster setup WNS at SS                   +39.7 ps       +15.5 ps
Flat, functional setup WNS at SS (spine)        +13.9 (+39.7)  +13.9 (+15.5)
Flat, functional hold WNS at FF                 +6.6 ps        +6.6 ps
Flat, shift setup at SS and hold at FF          +467.7, +6.6   +467.7, +6.6
Skew across the hierarchy, SS and FF            62.5, 69.3 ps  62.5, 69.3 ps
Insertion, SS and FF                            445.6, 293.7   445.6, 293.7
Hold cells, SLVT share of the spine             1.10%, 0.35%   1.10%, 0.35%
Scan shift through every chain                  pass           pass
Four-state                                      pass           pass
Sign-off slack at SS and FF                     +43.6, +6.8    +25.0, +6.8
Lines and branches covered                      99.86, 99.65%  99.86, 99.65%
Mutants caught, all and control                 29/30, 18/20   29/30, 18/20
Static IR, spine VDD and VSS                    2.17, 2.36%    2.17, 2.36%
Power of the workload at TT                     622.7 mW       622.7 mW
=============================================== ============== ==============

7 Sign-off of the ECO
=====================

The whole run of ``signoff/cluster-eco3.toml`` on this build, in which the
ECO's figures were recorded, ended as follows (excerpts in
``runs/signoff_excerpts.rst``, section 1):

.. code-block:: text

    PASS  frozen       21 of 21 items passed
    PASS  goals        7 of 7 items passed
            pass nets_rerouted: 35 (at most 35)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cluster-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check found no change on the base layers, on V3 to Pad, in
ports, pins, pin order, outline, placement or the clock tree. eqcheck proves
the ECO's netlist equal to the patched RTL (``make eco-equiv``), without the
hints of a synthesis, since no synthesis stage leads to a netlist edited by
hand; with the hints of either synthesis it found no relation in 600 s. The
ECO's own checks (``make eco-checks``: flow, floorplan and chains, cells,
flat timing, clocks, clock budget, tile boundaries, scan shift through every
chain, four-state and equivalence) all pass. The four-state bench read ``ID``
against 0x4E504304 and failed on the ECO's netlist at first; it now leaves
out the revision bits, as software does.

8 DRC windows
=============

The sign-off DRC ran on 414 of the die's 2,070 windows. ``make
drc-windows-eco`` gives which of the changed nets and used spares they
cover. The 12 spares of group 09 and 20 of the 35 nets lie wholly inside
windows. The three inverters of group 19 and the tie net
``spare_19_low_0`` lie in none, and 14 nets only in part (18% to 82% of
their extent, the long ones running down the spine to ``y`` = 210 um): what
lies outside the windows was not checked by the sign-off DRC. The router's
DRC over the whole die gave 0.

9 Not checked
=============

- An APB reset during a read of ``DROPS`` is not tested.
- The stubs left on ``net1507``, ``net3864`` and ``_08374_`` add metal
  above M3 to those nets; they are in the extraction, the antenna check and
  LVS, and no own check looks at them further.
- The DRC of the sign-off command covers the change in part, as section 8
  gives.

10 Release build
================

One ``make signoff SIGNOFF_JOBS=12`` of commit 2a1edbd ran in a clean checkout
with an empty build folder from 09:40 to 11:18 (98 minutes) and ended with
exit status 2. It built both levels of release 2.0 and the ECO, and the
sign-off command gave the following with the release bars.

.. code-block:: text

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/cluster-eco3/synth.v
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 21 named files do not exist: build/cluster-eco3/src/rtl/npe_pkg.sv, ...
    SIGNOFF FAIL cluster-eco3 (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record; not applicable: antenna, rebuilt, faults

The target built the ECO's hand-off folder, which needs neither the patched
sources nor their synthesis, and so the run of ``cluster-eco3`` found
neither. The checks of its layout passed: frozen (21 items), slack, corners,
clocks, electrical, parasitics, grid, routing, LVS and DRC, with setup
+25.0 ps and hold +6.8 ps as recorded. The own checks of release 2.0 passed,
and those of the ECO passed but for the IR split, which could not read the
failed run. Commit 6d3bfab makes ``make signoff`` build the patched sources
and their synthesis first. A run of the ECO's configuration in the same
build folder was stopped before it ended, and no clean ``make signoff`` of
6d3bfab has been run, so release 2.1 is not signed off.

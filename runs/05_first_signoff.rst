=========================================
Run 05: first whole sign-off of each level
=========================================

1 Runs
======

The sign-off command was run whole at the tile and then at the cluster, on
the build of the frozen RTL (commit 55daba2, whose layouts later commits
leave unchanged), each with ``--record``. The tile's run took 88 minutes on
four cores and the cluster's 97 minutes on six. A first tile run
on six cores, beside other work, was stopped by the kernel for lack of
memory 38 minutes in, and a second stop came from the netlist reader, as
below.

========================= ===================== =====================
Check                     Tile                  Cluster
========================= ===================== =====================
lock, design, size        pass                  pass
rtl, structure, equiv     pass                  pass
crossings                 pass                  pass
bench, coverage, mutants  pass                  pass
gatesim                   open, then pass       pass
slack, corners, clocks    pass                  pass
electrical, parasitics    pass                  pass
placement, grid, routing  pass                  pass
power                     pass                  pass
ir                        open (1.32%)          open (6.57%, 6.84%)
drc                       open (288 markers)    open (912 markers)
lvs                       pass                  pass
levels                    not applicable        open
========================= ===================== =====================

Power, LVS and, at the cluster, the netlist simulation passed where ``signoff/pending`` still listed them, which the
command counts as a failure of the pending row. Those rows are removed.

2 Findings and fixes
====================

The netlist that the command writes from the tile's DEF declared the name
``ram_clock_root`` twice, once for the SRAM clock root buffer and once for
its net, and every check that reads it as Verilog stopped. The buffer was
renamed (commit a22dde8) and the tile rebuilt from its clock tree stage.

The structure check listed eight unread inputs at the tile, bits 31:30 of
each of the four events on ``event_data``. They hold the target tile, by
which the spine has already routed the event, and are allowed with that
reason.

The netlist simulation starts every register at random values or at one. At
the tile it failed every run from the second random start or from all ones,
with an unexpected spike in the first cycle and, once that was mended, with
the barrier's assertions firing before its reset synchronizer had been
reset. The bench now counts spikes in the reset's settling window only when
they belong to the step, and switches the design's assertions on once both
resets have reached it (commit d2993ac). A later ``--only gatesim`` run at
the tile then passed all 22 runs, and the cluster's whole run, which already
had the mended bench, passed too.

::

    tile     FAIL  gatesim      22 of 23 items passed, 1752 s
                   fail pending/*: nothing fails under the pending row tile:gatesim: remove the row

The cluster's feed points in ``signoff/cluster.toml`` were a copy from the
earlier, wider die, and 18 VSS points lay beyond the new one, so the whole
run could not analyse VSS. The list was refreshed from the grid stage's
output, and ``make check-power-sources`` now holds the two equal.

3 Open
======

Static drop misses at both levels. At the tile the worst node, 9.24 mV
(1.32% against 0.5%), is the one at which the analysis draws the whole
current of a table macro, reported on M1 at the macro's centre. The ring
macros draw six times the current and drop 1.4 mV. At the cluster the worst
nodes are those at which each tile's whole 151 mW is drawn, again reported
on M1 at the tile's centre, where the cluster has no M1. Whether the grid or
that model of a block's current is the cause has not been settled, so both
items stay open as design items.

The kit's deck finds 288 M4.S.2 markers in the tile, all at the fakerams'
pin edge. Each lies between a macro's own M4 supply bar, which stops 48 nm
inside the macro's edge, and its own 24 nm signal pin at the edge, in the
layout that the GDS merge draws from the fakerams' LEF because the kit has
no layout for them. The stock flow leaves the fakeram cells empty in the
GDS, which a later run may try, as long as LVS still finds their pins.
The cluster's run finds 912 of the same markers, every one inside a tile.

The cluster's ``levels`` check stays open while the tile's run is not a
pass.

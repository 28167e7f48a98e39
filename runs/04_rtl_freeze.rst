=============================================
Run 04: RTL freeze, tile outline, port buffers
=============================================

1 Outline at RTL freeze
=======================

The RTL was frozen as of commit 67781e2 with no change, since the routed
levels of that RTL met timing with margin at both corners and no report
called for a long-path, hold or reset fix in the RTL. The tile's first
outline had been sized from 13,560 um2 of standard cells, the area of the
first complete RTL before its last trims. The floorplan check then read
the scan netlist at 12,336 um2, a utilization of 60.2% against the 63%
target. The outline was derived again from that area (the specification, section
8.1), which narrowed the tile core from 200.448 um to 191.7 um.

=========================== ================ ================
Tile                        First outline    Frozen outline
=========================== ================ ================
Core (um)                   200.448 x 221.4  191.7 x 221.4
Scan netlist utilization    60.2%            63.0%
Placed utilization          61.4%            64.5%
Setup WNS at SS, final      +10.5 ps         +15.4 ps
Hold WNS at FF, final       +9.3 ps          +8.9 ps
Hold cells, share of area   1.32%            1.31%
SLVT share of cells         3.5%             2.9%
Cluster outline (um)        467.4 x 459.5    449.9 x 459.5
=========================== ================ ================

2 Port buffers
==============

At the cluster, the sign-off command's electrical check had failed on
``rst_n``, which met the reset synchronizer with no buffer between. Setup
repair removes the port buffers like any other buffer. The flow now gives a
port a buffer of its own again wherever its net holds anything but one
buffer, after the clock tree, global routing and the routed ECO. In this
build it added one, at ``scan_en``, which repair had left driving two
buffers.

The first version of that step moved the port onto a new net. The netlist
writer then renamed the inner net, whose parasitics no longer matched, and
the flat timing run counted one unannotated driver. The port now keeps its
net, and the loads move behind the buffer.

The tile's SRAM clock root had one name for its buffer and its net
(``ram_clock_root``). The netlist written from the tile's DEF declared that
name twice, and every sign-off check that reads it as Verilog stopped. The
buffer now has a name of its own.

3 Flat timing
=============

The first flat run listed a hold miss of -1.0 ps at SS from
``ingress_data[18]`` to the ingress register. The path was sound at the
cluster alone (+28.1 ps). Port budgets count from the mean clock arrival at
the registers, and in the flat session the registers include the tiles'.
The reference pin then fell on a tile's SRAM clock pin, about 80 ps earlier
than the spine's flops. Port paths are therefore listed in flat timing but
judged at the cluster, and the flat check judges paths between registers,
macros and clock gates.

::

    flat timing at SS, ps
      setup  WNS     15.4   between registers; with port paths      7.3
      hold   WNS     25.4   between registers; with port paths      3.4
    flat timing at FF, ps
      setup  WNS    274.4   between registers; with port paths    176.3
      hold   WNS      8.9   between registers; with port paths      1.4

Hold inside a tile is the same flat as alone (8.9 ps at FF). The skew
across the hierarchy is 75.1 ps at SS with the SRAM clock pins and 49.6 ps
for flops alone, and insertion from the cluster pin is 476.4 ps. The sheet
per tile instance is runs/clock_budget.rst.

Every path through a fakeram macro rests on its typical-only view, so the
figures above are estimates.

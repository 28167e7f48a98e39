======================================
Run 01: trial synthesis and lane count
======================================

1 Purpose
=========

The first synthesis of the whole RTL at 833 ps (SS, LVT and RVT with some
SLVT) counted the cells against the estimate of 62,000 a tile and 28,000
at the top, to choose ``LANES``.

2 Results
=========

The counts of the successive syntheses are given below. Cells include
buffers and registers but not the macros.

===================================== ============ ============ =====================
Netlist                               Tile cells   Spine cells  Note
===================================== ============ ============ =====================
First RTL, one array a product        83,440       24,901       neuron 12,745 a lane
Neuron arrays shared over two cycles  64,700       29,245       neuron 8,067 a lane
Lane queue of 24 events (run 02)      75,583       28,044       final RTL
===================================== ============ ============ =====================

The neuron datapath dominated the first tile. Its products each had their
own arrays, although a lane issues a neuron only every two cycles. Each
array now forms one product over the two cycles of an index slot, in slices
of at most ten bits a cycle, which cut the datapath by 37% at the same
timing.

3 Decision
==========

``LANES`` stays at 4. The tile of the final RTL has 75,583 cells, 22% over
its estimate, and three lanes would come nearer (about 57,000), but the
throughput goals of 8 updates and 8 events a cycle need 16 lanes in the
cluster, and three lanes give only 6 updates a cycle. The 24-event lane
queues of run 02 cost about 2,700 cells a lane and are the main growth since
the shared neuron datapath.

4 Not checked
=============

Synthesis at 2, 3 and 5 lanes was not run. The RTL was simulated at those
counts in unit tests only.

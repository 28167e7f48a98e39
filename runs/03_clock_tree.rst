===========================================
Run 03: SRAM clock lead and the tile's skew
===========================================

1 Symptom
=========

The first tile trees met the SRAM clock lead at the clock tree stage but not
the 60 ps budget for the spread of all sinks once routed. The clock reports
of the stages (late arrivals at SS, in ps) read as follows.

::

    7_cts    registers clk  15791  263.0  288.6  310.5
             macros            16  235.2  251.6  285.0
             spread of clk                75.2

The tree builder itself had reported 250 to 267 ps, a skew of 17 ps.

2 Diagnosis
===========

The SRAM clock pins are taken off before the tree and hung on it afterwards,
each with a chain of buffers that is tried and sized until the SRAM leads the
registers that launch into it by 35 ps. The chains were first tapped from the
nets of the register tree nearest each SRAM, and the best taps lay high in
the tree, on the root and on the nets that feed the clock gates. Every chain
added a pin and some wire there, which delayed large parts of the register
tree by up to 30 ps and the gated branches most. Chains kept to one a net
left the far SRAMs of lanes 0 and 1 with no tap early enough, and their leads
fell to between -73 and +8 ps.

Estimates added to the spread after routing. Without the extraction rules,
placement estimates of the clock arrivals were 0 to 28 ps above the
extracted ones. With the rules set they were within 9 ps, and global-route
estimates within 5 ps.

3 Fix
=====

The SRAMs hang on a root of their own, a buffer beside the tree's root that
is fed from the clock port, so that the register tree carries one more pin
and nothing else. Each SRAM gets a chain of two to five buffers from there.
Estimates follow the extraction rules from the clock tree on, and the routed
ECO sizes the last two buffers of each chain again on the extracted wires.

========================== ============== ============== ==============
Tile, SS, late arrivals    Chains on tree SRAM root      SRAM root,
                           (routed)       (routed)       routed and ECO
========================== ============== ============== ==============
Registers (ps)             228.0 to 269.9 238.7 to 260.1 247.0 to 262.4
SRAM clock pins (ps)       194.1 to 220.7 205.7 to 217.0 214.9 to 225.5
Spread of all sinks (ps)   75.8           54.4           47.5
SRAM lead (ps)             27.3 to 51.7   32.1 to 38.1   29.7 to 39.3
========================== ============== ============== ==============

The last column is the tile of 14,131 registers that the current RTL gives.
On the layout of the middle column, sign-off's clock check failed on the
clock slew of 4 registers (60.6 ps at the typical corner, against 60), which
repairs had moved 27 um from their leaf buffer. The tree builder now keeps
the slew at the sinks under 60 ps at SS, and the ECO gives a stronger driver
to any leaf whose slowest sink passes 62 ps. On the layout of the last
column sign-off's slack, clocks and electrical checks pass, as the table
below gives.

=================================== ===================
Sign-off figure                     Tile, last column
=================================== ===================
Setup slack, worst corner (SS)      13.1 ps
Hold slack, worst corner (FF)       9.1 ps
Clock latency at SS                 234 ps
Clock skew                          17.0 ps
Clock slew at the typical corner    34.3 ps
Port register skew                  6.3 ps
=================================== ===================

4 Not checked
=============

The leads and the spread are those of the tile alone, from its own extracted
parasitics. Flat timing across the cluster was not run.

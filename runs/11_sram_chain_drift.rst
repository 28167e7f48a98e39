==========================================
Run 11: drift of the tile's SRAM clock leads
==========================================

1 Question
==========

ECO 2 mended the tile skew of release 1.1 on the routed tile, but left open
why the routed repair stage (``10_eco``) had put two SRAM clock chains
outside their 30 to 40 ps lead band (run 10, section 6). This run finds the
cause, on the routed tile of release 1.1 as built for release 1.3. Nothing
in the layout changed.

2 What was run
==============

``make lead-probe`` (``flow/tile/lead_probe.tcl``) opens the tile at three
stages with the slow corner alone and the stage's own extraction, and lists
for each SRAM its clock arrival, the mean clock arrival of the registers
that launch into it, the lead, and its chain: the routed database before the
repair (``9_route``), the repaired and rerouted one (``10_eco``), and the
final database with the final SS extraction. The same session with SS and FF
loaded, as the repair stage loads them, gave the same figures at
``9_route``. The table gives the six chains that the repair left alone,
since their leads were inside the band when it measured them (ps, SS).

================================= ======== ======== ======== ======== =========
SRAM                              Clock    Clock    Lead     Lead     Launch
                                  9_route  final    9_route  final    mean moved
================================= ======== ======== ======== ======== =========
``gen_lane[0].u_lane.u_ring0``    206.4    204.3    39.7     41.8     -0.2
``gen_lane[1].u_lane.u_ring1``    205.3    203.0    39.0     41.1     -0.2
``gen_lane[1].u_lane.u_ring0``    208.2    206.1    36.0     38.0     -0.2
``gen_lane[2].u_lane.u_ring0``    213.7    211.4    32.1     34.2     -0.1
``gen_lane[3].u_lane.u_ring0``    214.8    212.7    31.0     33.1     -0.1
``gen_lane[3].u_lane.u_state``    219.6    217.4    28.7     30.7     0.0
================================= ======== ======== ======== ======== =========

The ``10_eco`` database with its own extraction gives exactly the final
figures, so the final stage and the final extraction move nothing. The
launching registers moved by 0.2 ps at most. Every chain that the repair
did not resize arrives 2.1 to 2.3 ps earlier than before it, and the input
of the chains' first buffers (the net ``ram_clock_root``) arrives 1.5 ps
earlier (75.3 to 73.8 ps).

3 Cause
=======

All 16 chains start on one net, ``ram_clock_root``, driven by one
``BUFx12f`` beside the tree's root. The repair resized the first buffer of
three chains (``ram_clock_6`` and ``ram_clock_7`` from ``BUFx12f`` down to
``BUFx6f`` and ``BUFx8``, ``ram_clock_11`` from ``BUFx4f`` up to
``BUFx8``), which in sum lowered that net's load. The root buffer and its slew then
got faster, and every chain with it. The repair measures each chain once,
in turn, and leaves alone a chain whose lead is inside the band, so it
never saw the shift. The two chains at 39.0 and 39.7 ps left the band, and
the chains that it sized early moved too (``gen_lane[0].u_lane.u_ring1``
was sized to 35.4 ps and ended at 36.6).

The band was also the only bound. The stage does not compare an SRAM with
the tile's latest flop (263.9 ps), so ``gen_lane[1].u_lane.u_ring1``, at
41.1 ps of lead, ended 60.9 ps before it, which set the tile's skew.

4 What follows for the flow
===========================

A stage that sizes these chains must measure all of them again after any
resize, until none moves out of its bounds, and aim inside the band by more
than the drift seen here (2.3 ps). It must also hold each SRAM clock pin
within a stated margin of the latest flop, since meeting the lead band alone
left the tile 0.9 ps over its skew limit. Both bounds have to be judged on
the extraction that follows the last resize. This run changed no script of
the flow.

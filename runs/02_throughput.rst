=================================================
Run 02: sustained workload below 8 events a cycle
=================================================

1 Symptom
=========

The first passing run of the sustained workload (``+test=workload``, seed 1)
printed these figures.

::

    FIGURE updates_per_cycle 8.000
    FIGURE events_per_cycle 7.237
    FIGURE step_cycles 606.2

The specification's goal is 8 events a cycle, so ``ingress_ready`` was low in
about 9% of the cycles.

2 Diagnosis
===========

A tile queue in the spine drops ``ingress_ready`` once it holds 16 events,
and it fills only when its tile's ``event_ready`` is low. The tile drops
``event_ready`` when any lane queue lacks room for two more beats. Each lane
queue held four rows, one row for each beat that brought the lane an event,
whatever the number of events in it. With two rows held back for the
registered ready, a lane had one or two beats of room, so a lane a few
cycles behind on its ring banks stopped the whole tile.

Deeper row queues confirmed the cause. Rows of 6, 8, 12 and 16 gave 7.78,
7.97, 7.99 and 8.00 events a cycle, but 16 rows hold 64 event slots a lane.

3 Fix
=====

The lane queue now packs a beat's events for the lane into consecutive
entries of an event store, with the step marker on the first entry or on an
entry of its own. Room is counted in events, four for each beat in flight.

========================= ========================= ========== ==========
Lane queue                Storage a lane            Seed 1     Seed 2
========================= ========================= ========== ==========
4 rows (before)           16 slots                  7.237      7.24
16 events                 16 entries                7.922      7.937
20 events                 20 entries                7.995      7.997
24 events (chosen)        24 entries                8.003      8.003
========================= ========================= ========== ==========

A figure just above 8 comes from the window's count, which takes the beats
at both its end edges, one beat more than the cycles between them.

4 Not checked
=====================

The area of the new queue was measured only as part of the next tile
synthesis. Seeds beyond two were not run for the figure.

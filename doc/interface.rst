==========================
Darmstadtium-NPE interface
==========================

1 Cluster ports
===============

The cluster ports are listed below. Every budget counts from the mean clock
arrival at the registers and holds in mode ``func``.

===================== ===== ====== ======= ============== ===========
Port                  Dir   Width  Clock   Edge           Budget (ps)
===================== ===== ====== ======= ============== ===========
``clk``               in    1              south, center
``rst_n``             in    1      async   south
``ingress_valid``     in    1      clk     south          333
``ingress_keep``      in    8      clk     south          333
``ingress_data``      in    256    clk     south          333
``ingress_ready``     out   1      clk     south          333
``egress_valid``      out   1      clk     south          375
``egress_keep``       out   2      clk     south          375
``egress_data``       out   64     clk     south          375
``egress_ready``      in    1      clk     south          375
``step_req``          in    1      clk     north          458
``step_ack``          out   1      clk     north          458
``pclk``              in    1              north
``presetn``           in    1      async   north
``apb_psel``          in    1      pclk    north          2500
``apb_penable``       in    1      pclk    north          2500
``apb_pwrite``        in    1      pclk    north          2500
``apb_paddr``         in    16     pclk    north          2500
``apb_pwdata``        in    32     pclk    north          2500
``apb_prdata``        out   32     pclk    north          2500
``apb_pready``        out   1      pclk    north          2500
``apb_pslverr``       out   1      pclk    north          2500
``scan_en``           in    1              north
``scan_in``           in    18             north
``scan_out``          out   18             north
===================== ===== ====== ======= ============== ===========

Ingress and egress are valid/ready streams. A beat moves in a cycle in which
valid and ready are both high. The sender holds valid and the data until the
beat moves, and ready may change in any cycle. Scan bit 4t + c is chain c of
tile t, bit 16 the spine's ``clk`` chain and bit 17 its ``pclk`` chain.

1.1 APB transfers
-----------------

The APB slave takes a transfer at the rising edge that ends its setup phase,
where it is idle and samples ``apb_psel`` high and ``apb_penable`` low. The
address, direction and write data are captured at that edge, since APB3 holds
them from the setup phase on, and the crossing to ``clk`` starts one cycle
earlier than it would at the end of the first access cycle. ``apb_pready`` is
high for one cycle, no earlier than the cycle after that edge, and the slave
is idle again from the edge that completes the transfer.
A back-to-back transfer, whose setup phase follows that edge with
``apb_psel`` held high, is therefore taken like any other. Every access that
crosses to ``clk`` has at least two wait states, during which the master
holds ``apb_psel``, ``apb_penable`` and the request. Only an access refused
at once during a core reset or ring clearing completes in its first access
cycle.

A setup phase that the slave cannot take at once, because it is busy or still
held by its reset synchronizer, is recorded while ``apb_psel`` stays high.
The slave then takes the transfer at its first idle edge, with more wait
states. The recording register samples the bus at every edge, also in reset.
An access phase that the slave sees when idle, with no setup phase recorded,
is refused. ``presetn`` reaches the slave through a two-flop synchronizer, so
the slave acts on it at the third ``pclk`` edge after it changes. ``pclk`` may
stop between transfers. After it restarts, the slave learns the core's ready
state from its third ``pclk`` edge.

The outcome of every case is given below. Cases 1 to 4 arise with any APB3
master, cases 5 and 6 break the protocol, and cases 7 and 8 follow
``presetn``.

=== =================================== ===================================================
No. Case                                Outcome
=== =================================== ===================================================
1   Transfer from idle                  Taken at the end of its setup phase and completed
                                        after at least two wait states, with
                                        ``apb_pready`` high for one cycle
2   Back-to-back transfers with         The setup phase that follows the completing edge
    ``apb_psel`` held high              is taken as in case 1
3   Wait states                         The master holds ``apb_psel``, ``apb_penable`` and
                                        the request, and the transfer is taken once
4   Access during a core reset or ring  Refused: ``apb_pready`` and ``apb_pslverr`` in the
    clearing                            first access cycle, no register effect
5   Access phase without a setup phase  Refused: ``apb_pready`` and ``apb_pslverr`` in
                                        the cycle after the slave sees it, no register
                                        effect
6   ``apb_psel`` dropped before         The register access already started is done
    ``apb_pready``                      once, and no ``apb_pready`` is given for it. A
                                        setup phase seen before the slave is idle again
                                        is recorded and taken as above
7   ``presetn`` falls in mid-transfer   The slave is idle from the third ``pclk`` edge
                                        and gives no further response. The register
                                        access is done once if ``clk`` took the request
                                        before its own reset, and otherwise not at all.
                                        ``apb_pready`` can be high up to the third edge,
                                        so ``presetn`` must reset the master too
8   Access in the first cycle after     The setup phase is recorded while the slave is
    ``presetn`` rises                   still in reset, and the transfer is taken at the
                                        slave's first idle edge, with up to two more wait
                                        states
=== =================================== ===================================================

With a master that keeps ``apb_psel`` high up to ``apb_pready``,
``apb_pready`` is high only in an access phase. A master that drops
``apb_psel`` in the cycle in which ``apb_pready`` is high abandons a transfer
that the slave has already completed.

The testbench checks at every rising edge of ``pclk`` in every run that
``apb_pready`` is high only in an access phase, or up to the third edge after
``presetn`` falls (case 7), where the master in reset has already left the
bus. At the end of each run the
setup phases must equal the transfers and dropped transfers, and the
completions with the abandoned transfers must equal the transfers and the
refused access phases. The runs apb_protocol and apb_reset cover cases 1 to 8,
and the test apb_reset_drops covers case 7 in a read of ``DROPS``
(Darmstadtium-NPE cluster verification, sections 3, 3.2 and 3.8).

2 Tile ports
============

Every tile port is on ``clk`` and registered inside the tile. The ports sit
on the tile's spine edge.

===================== ===== ====== ==================================================
Port                  Dir   Width  Meaning
===================== ===== ====== ==================================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous reset, active low, from a spine register
``event_valid``       in    1      event beat valid
``event_keep``        in    4      event present, one bit a slot
``event_data``        in    128    four events with absolute slots
``event_mark``        in    1      step marker ahead of this beat's events
``event_ready``       out   1      the tile takes a beat in this cycle
``spike_valid``       out   1      spike present
``spike_neuron``      out   10     tile-local neuron number
``spike_ready``       in    1      the spine takes a spike in this cycle
``cfg_req_valid``     in    1      configuration request, one cycle
``cfg_req_write``     in    1      1 write, 0 read
``cfg_req_addr``      in    16     tile word address
``cfg_req_wdata``     in    32     write data
``cfg_req_tag``       in    4      tag, returned with the response
``cfg_rsp_valid``     out   1      response, one cycle
``cfg_rsp_rdata``     out   32     read data
``cfg_rsp_error``     out   1      refused or unmapped
``cfg_rsp_tag``       out   4      tag of the request answered
``step_start``        in    1      one-cycle pulse, all lanes start
``step_slot``         in    3      slot of the current step
``step_ready``        out   1      every lane has its step marker
``step_done``         out   1      lanes finished, spike path empty
``scan_en``           in    1      scan enable, clock-gate test enable
``scan_in``           in    4      chain inputs
``scan_out``          out   4      chain outputs
===================== ===== ====== ==================================================

A beat with ``event_mark`` set and no keep bit carries only the marker. The
spine sends at most one configuration request to a tile before its response.
The tile answers every request within 64 cycles.

3 APB registers
===============

The registers below are 32 bits wide at byte addresses. Reserved bits read 0.
An access to an unlisted address ends with ``apb_pslverr``, without effect. A
write of an RO address or a read of a WO address ends with ``apb_pslverr``,
without effect.

========== ============ ====== ==================================================
Address    Name         Access Contents
========== ============ ====== ==================================================
0x0000     ID           RO     bits 31:8 0x4E5043, bits 7:4 REV
                               (revision), bits 3:0 ``LANES``
0x0004     CTRL         RW     bit 0 RUN, bits 7:4 CLUSTER_ID
0x0008     STATUS       RO     bit 0 CLEARING, bit 1 ARMED, bit 2 BUSY (step in
                               progress), bit 3 ACK (``step_ack``)
0x000C     STEP         RW     bits 15:0 step number
0x0010     DROPS        RW     dropped events, saturating at 2^32 - 1. A read
                               returns the count and restarts it (REV 1 and
                               later)
0x0020     WIN_ADDR     RW     bits 15:0 tile word address, bits 17:16 tile,
                               bit 18 BROADCAST (writes to all tiles)
0x0024     WIN_DATA     RW     indirect access at WIN_ADDR
========== ============ ====== ==================================================

BUSY is set from the edge that takes ``step_req`` until ``step_ack`` rises. A
write of ``STEP`` while BUSY is set ends with ``apb_pslverr`` and has no
effect. CLEARING reads 0 in every accepted read, since every access to a
``clk`` register ends with ``apb_pslverr`` while the rings are cleared.

Each access of ``WIN_DATA`` that is not refused below performs one tile
access at ``WIN_ADDR`` and then adds one to bits 15:0 of ``WIN_ADDR``, also
when the tile refuses. A tile's error ends the APB access with
``apb_pslverr``. While STATUS.BUSY is set, an access of ``WIN_DATA`` is
refused with ``apb_pslverr``, makes no tile access and leaves ``WIN_ADDR``
unchanged. A broadcast read ends with ``apb_pslverr``, makes no tile access
and leaves ``WIN_ADDR`` unchanged. A broadcast write answers with the OR of
the tiles' errors.

REV reads 0 in release 2.0, 1 in release 2.1 and 2 in release 2.2.
``LANES`` is 4, so ``ID`` reads 0x4E504304, 0x4E504314 and 0x4E504324 in
these releases. Software identifies the part by bits 31:8 and takes
``LANES`` from bits 3:0 alone.

3.1 Drop count
--------------

``DROPS`` counts the events that ingress drops (specification, section 2).
The drops of a beat are added to the count at the second rising edge after the
beat is accepted, up to eight at a time, and the count stays at 2^32 - 1 once
it gets there.

A read of ``DROPS`` returns the count and restarts it in one transfer. The
core takes the count for the response at one rising edge of ``clk``, and at
the same edge the count is replaced by the drops that ingress adds at that
edge. Every drop is therefore either in the value returned or in the count
that follows, never in both, and the values of successive reads add up to
the drops between them. Software samples the count by reading it, and every
read restarts it, a debugger's register dump included, so only software that
owns the count should read it. Release
2.0 has no such read, since a read there leaves the count as it is, so
restarting the count takes a second transfer, a write of 0, and the drops
between the read's edge and the write's edge are lost. The field REV of
``ID`` tells the two apart.

The outcome of each case on the count is given below.

=================================== =================================================
Case                                Outcome
=================================== =================================================
Read of ``DROPS``                   Returns the count. The count restarts from the
                                    drops added at the edge that samples it
Read of a saturated count           Returns 2^32 - 1 and restarts as above
Write of ``DROPS``                  Replaces the count. A drop added at the edge of
                                    the write is lost
Read and write of ``DROPS`` in one  Cannot occur: the core takes one APB transfer at
cycle                               a time
Refused access (core reset or ring  No effect on the count
clearing)
Core reset                          The count is cleared with the rest of the core
``apb_psel`` dropped before         The read is done once (section 1.1, case 6), so
``apb_pready`` of a read of         the count restarts and the value is lost with the
``DROPS``                           abandoned transfer
APB reset while a read of           The count restarts if ``clk`` took the read before
``DROPS`` is in flight              its own reset, and the value is then lost with
                                    the abandoned transfer
=================================== =================================================

4 Tile address map
==================

Tile addresses are 32-bit words. Fields are right-aligned, and signed
parameters read back sign-extended.

=================================== ====== ======================================
Address                             Access Contents
=================================== ====== ======================================
0x0000 STATUS                       RO     bit 0 CLEARING, bit 1 BUSY (a lane
                                           updates or fills), bit 2 READY
                                           (``step_ready``), bit 3 DONE
0x0001 RING_SAT                     RW     ring additions clamped at 0xFFFF
0x0002 COND_SAT                     RW     ring inputs clamped into gE or gI
0x0003 COMMAND                      WO     bit 0 FILL, writes the fill word into
                                           every state entry of every lane
0x0004 FILL_LO                      RW     fill word bits 31:0
0x0005 FILL_HI                      RW     fill word bits 63:32
0x0006 UPDATE_CYCLES                RW     every cycle from the first cycle of
                                           the lanes' first index slot in a
                                           step to the last cycle of the last
                                           slot, pauses included
0x0040 + 16p + k                    RW     parameter k of population p
0x1000 + 0x200 l + 2i + h           RW     state word of lane l, index i,
                                           half h (0 bits 31:0, 1 bits 63:32)
0x2000 + 0x40 l + j                 RW     table entry j of lane l
0x2400 + j                          WO     table entry j of every lane
0x4000 + 0x800 l + 0x400 b + 4a + q RO     ring bank b of lane l, word a,
                                           quarter q (bits 32q+31:32q)
=================================== ====== ======================================

A write of an RO address or a read of a WO address ends with
``cfg_rsp_error``, and so with ``apb_pslverr``, without effect.

A state write to half 0 is held in a staging register. A write to half 1
writes the whole word, half 1 from the request and half 0 from the staging
register. A tile has one staging register, which a half-1 write of any word
of any lane takes. A read of either half reads the SRAM. Counters saturate
at 2^32 - 1, and a write replaces the count.

Between steps READY reads 0 and DONE 1. CLEARING reads 0 in every accepted
read, as in the cluster's ``STATUS``.

5 Outcomes where requests meet
==============================

Where two requests meet on one address or resource, the outcome is as
follows.

======================================== ====================================================
Case                                     Outcome
======================================== ====================================================
Two events to one ring word, in any      Both weights are added, each sum clamped at 0xFFFF;
cycles                                   the word equals the events applied one at a time
Event and the lane's read and clear of   Cannot occur: an event never targets the slot being
the same word                            read (section 4.3 of the specification)
Lane ring access and delivery on one     The lane goes first; delivery waits for the port
bank in one cycle
Pending ring write and a new event read  The write goes first
State, table or ring access while a      Refused with ``cfg_rsp_error``, without effect
lane updates, fills or clears
``COMMAND``, parameter or counter write  Refused with ``cfg_rsp_error``, without effect
while a lane updates, fills or clears
``WIN_DATA`` access during a step        Refused with ``apb_pslverr``, without effect, so a
                                         stalled egress cannot hold the APB bus
``step_start`` while a tile access is    Cannot occur: the spine sends ``step_start`` only
in flight                                when no configuration access is outstanding
``step_req`` while disabled or not       Ignored; the barrier stays idle and ``step_ack`` low
armed
``step_req`` during ring clearing        Ignored, since the barrier is disarmed by the reset
``STEP`` write while BUSY                ``apb_pslverr``, no effect
``STEP`` write and ``step_req``          The write is done before the increment, so that the
                                         step takes the written value plus one, or it is
                                         refused. Which one is free
``FILL_LO`` or ``FILL_HI`` write during  Taken. The running fill keeps the word of its
a fill                                   ``COMMAND`` write
Drop and ``DROPS`` write in one cycle    The write wins
Drop and ``DROPS`` read in one cycle     The drop is counted after the restart
Counter increment and its write in one   The write wins
cycle
APB access to the core during core       ``apb_pslverr``, no effect
reset or ring clearing
APB reset during a tile access           The response is discarded by its tag; the next
                                         access waits for it and then runs normally
Core reset during an APB access          The access ends with ``apb_pslverr``
======================================== ====================================================

6 Integration rules
===================

The event carries no step number, so the chip's sequencer and router keep
these rules for every cluster.

1. Every event of the step-s spikes is accepted by its cluster by the third
   rising edge after the one at which the cluster samples ``step_req`` high
   for step s + 1.
2. No event of a step-(s + 1) spike is presented before the fourth rising
   edge after the one at which the cluster samples ``step_req`` high for
   step s + 1. Beats accepted at that edge and later are stamped s + 1.
3. After a core reset of a cluster, the sequencer abandons the step in
   progress there, drops ``step_req`` and keeps it low until software has
   loaded the cluster and set ``CTRL.RUN``.
4. Software loads tables, parameters and state only while STATUS.BUSY is
   clear, and sets ``CTRL.RUN`` after loading.

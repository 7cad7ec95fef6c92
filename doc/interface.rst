.. ============================================================================
..  interface.rst                   Ports, registers and behaviour at the pins
.. ============================================================================

====================================================
Dianthus-RSE interface specification
====================================================

1 Design
========

Dianthus-RSE (top module ``rse``) records a 256-bit IQ stream as RAID stripes
across ``NUM_DRIVES`` drive queues with rotating XOR parity, and plays a
recording back in order from drive completions that arrive out of order. All
datapath ports are AXI4-Stream interfaces on ``core_clk`` (740.7 ps). The
configuration and status registers are reached over APB on ``apb_clk``
(10 ns), which is asynchronous to ``core_clk``.

A unit is 512 bytes, which is 16 beats of 256 bits. A stripe holds
``NUM_DRIVES - 1`` data units and one parity unit. ``NUM_DRIVES`` is a
parameter of ``rse`` from 8 to 16 and is readable in the ID register.

In this document N stands for ``NUM_DRIVES``, k for the stripe number of a
recording (0 for its first stripe) and j for the data unit within a stripe
(0 to N-2).

2 Ports
=======

Every AXI4-Stream transfer takes place at a rising edge of ``core_clk`` at
which valid and ready are both 1. A source holds valid and every payload
signal unchanged from the cycle it asserts valid until the transfer. Every
output of the block comes from a register. Every input goes to a register,
except the ready inputs ``egr0_tready``, ``egr1_tready``, ``rdq_ready`` and
``pb_tready``, each of which drives the load enable of its own port's output
register slice.

The ports are listed in the following table.

============== ===== ===== ==================================================
Port           Dir   Width Function
============== ===== ===== ==================================================
core_clk       in    1     datapath clock, 740.7 ps
core_rst_n     in    1     datapath reset, low active, asynchronous
apb_clk        in    1     register clock, 10 ns
apb_rst_n      in    1     register reset, low active, asynchronous
ing_tdata      in    256   ingest data
ing_tvalid     in    1     ingest valid
ing_tlast      in    1     end of an ingest packet
ing_tready     out   1     ingest ready
egr0_tdata     out   256   egress port 0 data (egr1 alike)
egr0_tvalid    out   1     egress valid
egr0_tlast     out   1     last beat of a unit
egr0_tdest     out   4     drive number
egr0_tuser     out   32    unit index on the drive
egr0_tready    in    1     egress ready
cpl0_tdata     in    256   completion port 0 data (cpl1 alike)
cpl0_tvalid    in    1     completion valid
cpl0_tlast     in    1     last beat of a unit, not used
cpl0_tid       in    4     tag
cpl0_tready    out   1     completion ready
rdq_valid      out   1     read request valid
rdq_drive      out   4     drive number
rdq_unit       out   32    unit index on the drive
rdq_tag        out   4     tag of the request
rdq_ready      in    1     read request ready
pb_tdata       out   256   playback data
pb_tvalid      out   1     playback valid
pb_tlast       out   1     last beat of a unit
pb_tready      in    1     playback ready
apb_psel       in    1     APB select
apb_penable    in    1     APB enable
apb_pwrite     in    1     APB write
apb_paddr      in    12    APB byte address
apb_pwdata     in    32    APB write data
apb_prdata     out   32    APB read data
apb_pready     out   1     APB ready
apb_pslverr    out   1     APB error
scan_en        in    1     scan shift enable, 0 in functional mode
scan_mode      in    1     scan mode, 0 in functional mode
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs, 0 in functional mode
============== ===== ===== ==================================================

3 Recording
===========

3.1 Stripe layout
-----------------

Stripes are laid out left-symmetric. The parity unit of stripe k is on drive
p(k) = N - 1 - (k mod N), and data unit j of stripe k is on drive
(p(k) + 1 + j) mod N. Every unit of stripe k is stored at unit index
``REC_BASE + k`` (modulo 2^32) of its drive.

Ingest beats are numbered in the order they are taken, from 0 at the start of
a recording. Data unit u = k(N-1) + j holds beats 16u to 16u+15, in order.
Beat b of the parity unit is the XOR of beat b of every data unit of the
stripe. A data unit that was never written counts as zero.

3.2 Normal operation
--------------------

A recording starts when ``CTRL.REC_EN`` changes from 0 to 1 and stays 1 for
at least two ``core_clk`` cycles, which every APB write satisfies. The engine copies
``REC_BASE``, clears ``REC_UNITS`` and ``ING_PACKETS``, and raises
``ing_tready``. If the previous recording is still draining, the start is held
until ``STATUS.REC_BUSY`` has fallen.

With both egress ports ready, ingest takes one beat in every cycle without a
break (345.6 Gb/s). ``ing_tlast`` marks the end of a packet of the front end.
It is counted in ``ING_PACKETS`` and has no effect on the stripe layout.

``ing_tready`` falls only when one of the following holds for the next beat
to be stored. Two beats are buffered behind ``ing_tready``, so that beat can
be up to two beats before the next one at the port.

* the first beat of a stripe is next and either its first data drive or its
  parity drive p(k) has no free slot (the parity slot is reserved when the
  stripe opens),
* the first beat of a later data unit is next and its drive has no free slot,
* the accumulator line k mod 16 is still draining the parity of stripe k-16,
* recording is stopping or stopped.

Each drive queue holds four units. A slot is freed when the last beat of its
unit has been read from the stripe buffer for egress, which can be before that
beat is transferred.

3.3 Egress
----------

Every stored unit is sent exactly once on ``egr0`` or ``egr1``, as 16
consecutive beats of that port, with ``tdest`` the drive, ``tuser`` the unit
index and ``tlast`` on the sixteenth beat. No beat of another unit appears on
that port between them. The units of one drive leave in stripe order, and the
parity unit of stripe k leaves after every unit of stripes before k on that
drive. Which port carries a unit, and the order of units of different drives,
is free. The two ports may carry units of two drives at once, including two
drives of one gather group, but the units of one drive never overlap:
the next unit of a drive starts only after the last beat of its previous unit
has been transferred.

With both ports always ready, egress keeps up with full-rate ingest from any
backlog. After a pause of both ports the backlog clears and ``ing_tready``
returns to 1 in every cycle.

3.4 Stopping
------------

A recording stops when ``CTRL.REC_EN`` changes from 1 to 0. ``ing_tready``
falls within 4 cycles of the change reaching ``core_clk``, and every beat
taken while it was 1 is recorded. The open data unit is then completed with
zero beats and stored. The open stripe is closed, and its parity unit, which
covers the data units written, is stored. A stripe of which no beat was
taken is not opened, so a stop at a stripe boundary adds nothing. Every stored
unit is sent on egress, after which ``STATUS.REC_BUSY`` falls.

``REC_UNITS`` counts the data units stored since the start, the padded unit
included.

4 Playback
==========

4.1 Read requests
-----------------

Playback starts when ``CTRL.PB_EN`` changes from 0 to 1. The engine copies
``PB_BASE`` and ``PB_COUNT`` and issues one read request for each data unit
u = 0 to ``PB_COUNT`` - 1 of the recording whose stripe 0 lies at unit index
``PB_BASE``, in that order. For data unit u, with k = u div (N-1) and
j = u mod (N-1), the request carries the following fields.

=========== ===============================================
Field       Value
=========== ===============================================
rdq_drive   (p(k) + 1 + j) mod N
rdq_unit    ``PB_BASE`` + k
rdq_tag     u mod 16
=========== ===============================================

At most 16 units are outstanding. A new request is presented at least two
cycles after the previous one first appeared, so after a request that waited
for ``rdq_ready`` the next can follow its transfer at once. A tag is outstanding from its request's
transfer on ``rdq`` until the last beat of its unit has been read for the
playback port. Tags are therefore reused in order. ``rdq_valid`` stays 1 with
unchanged fields until ``rdq_ready`` is 1.

4.2 Completions
---------------

The drives return each unit as 16 beats on ``cpl0`` or ``cpl1`` with ``tid``
equal to the tag. The 16 beats of one tag arrive in order on one port, and the
n-th beat received for a tag is beat n of its unit. Beats of different tags may
interleave on one port and across the two ports, in any order of tags.
``cpl0_tlast`` and ``cpl1_tlast`` are not used. If both ports deliver a beat
of the same tag in one cycle, the beat on ``cpl1`` is treated as stray.

A beat for a tag that is not outstanding, or a seventeenth beat for an
outstanding tag, is a stray beat. It is accepted, dropped and counted in
``CPL_STRAY``.

``cpl0_tready`` and ``cpl1_tready`` are 1 while playback runs and the block can
hold further beats. They are 0 while playback is idle.

4.3 Playback output
-------------------

Units leave on ``pb`` in the order u = 0, 1, 2 and so on, 16 beats each, with
``pb_tlast`` on the sixteenth. While ``pb_tready`` is 1, each beat leaves in
the cycle after the beat before it, or at the latest 11 cycles after its
acceptance, also when four tags interleave beat by beat on both completion
ports. Completions that arrive in every cycle therefore leave one beat in
every cycle (345.6 Gb/s).

A completion beat is head of line when its unit is the oldest one not yet
fully sent on ``pb`` and every earlier beat of that unit has been sent. With
``pb_tready`` at 1, a head-of-line beat accepted at edge E0 appears on
``pb_tdata`` with ``pb_tvalid`` at 1 after edge E5, and never later than
after edge E6, whatever beats of other tags are waiting in the block.

When ``PB_COUNT`` units have been sent, ``STATUS.PB_DONE`` rises and
``STATUS.PB_BUSY`` falls. ``PB_DONE`` stays 1 until the next playback start or
``core_rst_n``. ``PB_UNITS`` counts the units completely sent since
the start.

4.4 Stopping
------------

Playback stops early when ``CTRL.PB_EN`` changes from 1 to 0 before
``PB_DONE``. No new read request is issued, although one already presented on
``rdq`` stays until taken and counts as outstanding. A unit of which at least
one beat has been read for ``pb`` (presented there, or waiting in the playback
skid FIFO) is completed with all 16 beats and
``pb_tlast``, as soon as its completions arrive. Every later outstanding tag
stays allocated until all 16 of its beats have arrived. Those beats are
dropped and are not counted as stray. ``STATUS.PB_BUSY`` then falls. The next
playback starts with the first beat of a unit.

5 Registers
===========

5.1 Access
----------

The registers follow APB3 with 32-bit data. An access has a setup cycle
(``apb_psel`` 1, ``apb_penable`` 0) and an access cycle (``apb_penable`` 1).
``apb_pready`` is 1 in the first access cycle, so there is no wait state.
``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. Bits [1:0] of
``apb_paddr`` are ignored.

A write to a read-only register or to an unmapped address is ignored and ends
with ``apb_pslverr`` at 1. A read of an unmapped address returns 0 with
``apb_pslverr`` at 1. A write to ``REC_BASE`` while ``REC_EN`` is 1, or to
``PB_BASE`` or ``PB_COUNT`` while ``PB_EN`` is 1, is ignored and ends with
``apb_pslverr`` at 1.

5.2 Register map
----------------

The registers are listed in the following table. Reset values are 0 except
for ID.

====== ============ ====== ===================================================
Offset Name         Access Fields
====== ============ ====== ===================================================
0x000  ID           RO     [31:16] 0x5253, [15:8] version (section 8),
                           [7:0] ``NUM_DRIVES``
0x004  CTRL         RW     [0] REC_EN, [1] PB_EN, other bits read 0
0x008  STATUS       RO     [0] REC_BUSY, [1] PB_BUSY, [2] PB_DONE
0x010  REC_BASE     RW     unit index of stripe 0 of the next recording
0x014  REC_UNITS    RO     data units stored since the last record start
0x018  ING_PACKETS  RO     ``ing_tlast`` beats taken since the last record
                           start
0x020  PB_BASE      RW     unit index of stripe 0 of the recording to play
0x024  PB_COUNT     RW     data units to play
0x028  PB_UNITS     RO     units completely sent on ``pb`` since the last
                           playback start
0x02C  CPL_STRAY    RO     stray completion beats since the last
                           ``core_rst_n`` (or playback start, section 8),
                           wrapping
====== ============ ====== ===================================================

5.3 Crossing between the clocks
-------------------------------

``CTRL`` reaches ``core_clk`` through a two-flop synchronizer, so a change acts
in the core within 4 ``core_clk`` cycles of the APB access cycle.
``REC_BASE``, ``PB_BASE`` and ``PB_COUNT`` are copied when their enable is seen
rising in the core. They cannot change while their enable is 1, so the copy is
never torn.

STATUS and the counters are copied from ``core_clk`` into ``apb_clk`` as one
snapshot by a request and acknowledge handshake. A read returns a snapshot
taken no more than 16 ``apb_clk`` cycles before its setup cycle. A register
read that meets a snapshot in transfer returns either the old or the new
snapshot whole, never a mix. A write to ``CTRL`` in the same cycle as a status
transfer is taken normally.

6 Reset
=======

6.1 Sequence
------------

Each reset input is synchronized to its own clock by two flip-flops, so it is
asserted and released on clock edges. At the first edge of the synchronized
reset the handshake registers of the domain are cleared (``ing_tready``,
``cpl0_tready``, ``cpl1_tready``, ``rdq_valid``, ``egr0_tvalid``,
``egr1_tvalid`` and ``pb_tvalid`` for ``core_rst_n``; ``apb_pready`` for
``apb_rst_n``), and the rest of the domain one edge later. A transfer
completed at that first edge therefore lands on live logic, and no port
accepts a transfer while the logic behind it is in reset. The clock branches
are forced on during the core reset, so every register sees it.

The minimum reset lengths are given in the following table. A shorter pulse
has no defined effect.

============ ================== ================================================
Reset        Minimum low time   Covers
============ ================== ================================================
core_rst_n   16 core_clk cycles synchronizer (2), branch gate opening (2),
                                handshake and domain edges (2), margin
apb_rst_n    8 apb_clk cycles   synchronizer (2), handshake and domain
                                edges (2), margin
============ ================== ================================================

Requests may be presented in the first cycle after a reset has been released
at the pin. They are accepted once the synchronized reset has ended, at most 4
cycles later. An APB access begun while ``apb_rst_n`` is low completes 4
``apb_clk`` cycles after its release.

While ``apb_rst_n`` is low the core treats ``REC_EN`` and ``PB_EN`` as 0, so
the two resets may be released in either order and the core never acts on
the power-up value of an APB register. After ``apb_rst_n`` the status registers read 0 until the
first snapshot arrives, about 8 ``apb_clk`` cycles after the release, and the
16-cycle rule of section 5.3 applies from then on.

6.2 One domain alone
--------------------

``core_rst_n`` alone ends recording and playback at once. Open units, queued
units and outstanding tags are lost, and every stream output drops valid. The
partners of ``ing``, ``egr``, ``cpl``, ``pb`` and ``rdq`` must be reset with
the same ``core_rst_n``, because a unit cut by a reset cannot be resumed. The
APB registers keep their values, and the status snapshot reads zero once a
new snapshot has been transferred.

An enable written from 0 to 1 while ``core_rst_n`` is low, or after its
release, starts its function once the synchronized reset has ended. An enable
that was already 1 when the reset began does not, and neither does a start
that was held behind a drain. The engine then stays stopped until software
writes that enable from 0 to 1 again. A write that completes within one
``core_clk`` cycle of the fall of ``core_rst_n`` can be taken as made before
the reset or during it.

``apb_rst_n`` alone clears every APB register. ``REC_EN`` and ``PB_EN`` fall,
so the core stops recording and playback as in sections 3.4 and 4.4. The core
keeps its counters. The core sees an enable set shortly before ``apb_rst_n``
falls for about as long as it was set before the pin fell, and stops as in
sections 3.4 and 4.4. Where that is too short for a transfer, the counters of
that function (``REC_UNITS`` and ``ING_PACKETS``, or ``PB_UNITS``) read 0.

In scan mode (``scan_mode`` at 1) both synchronized resets are held inactive.

7 Shared resources
==================

Where requests can meet on one address or resource, the outcome is as given in
the following table.

====================== ======================================================
Resource               Outcome
====================== ======================================================
Stripe buffer          one access a cycle, by priority ingest write, parity
                       drain write, egress read; ingest and the drain never
                       write one buffer together, because the drain starts
                       after ingest has left its drive and ingest starts no
                       unit on a drive whose parity is draining
Accumulator bank       ingest read and write-back of one line always use two
                       different banks; the drain reads only a bank that
                       ingest leaves free in that cycle
Reorder bank           one access a cycle, by priority playback read, then a
                       beat of the head tag, then the oldest waiting beat;
                       each bank chooses on its own
Egress ports           a queue is granted to at most one port at a time, for
                       a whole unit; a queue that ingest or the drain writes,
                       or will write next, waits for a later turn unless
                       that writer is waiting for the queue's free slot
Tags                   a tag is reused only after its unit has left the
                       reorder banks; a late beat for it is stray, or taken
                       as the new unit's if that has been requested
APB during a crossing  see section 5.3
====================== ======================================================

8 Revisions
===========

The block is built in three revisions. The first stepping carries the base
revision. The second stepping carries the change-order revision, which moves
the playback bus from the west edge to the west half of the south edge and
adds spare cells; its behaviour at the pins is that of the base. The metal
revision changes only the wiring of the second stepping, and differs from the
other two in the two points listed in the following table.

================== ============================= =============================
Point              Base and change-order         Metal revision
================== ============================= =============================
``ID`` [15:8]      0x01                          0x02
``CPL_STRAY``      cleared by ``core_rst_n``     cleared by ``core_rst_n`` and
                   only                          at each playback start
================== ============================= =============================

In the metal revision, ``CPL_STRAY`` is cleared by the same event that clears
``PB_UNITS``, the playback start of section 4.1: the ``core_clk`` edge at
which the core first sees ``PB_EN`` at 1 after seeing it at 0, while no
playback runs, or the first edge after a core reset during which ``PB_EN``
was set (section 6.2). When ``PB_EN`` is set again while a stopped playback drains,
the start is the edge after the drain ends. A start with ``PB_COUNT`` at 0
clears both counters too. ``CPL_STRAY`` then counts the stray beats of one
playback, and still wraps. Until the first start after ``core_rst_n`` it
counts as in the other revisions.

A stray beat is counted at the edge after the one at which the port takes it.
The completion ports do not take beats while playback is idle, so the only
beat whose count falls on a start edge is one taken at the last edge of a
stopped playback's drain, with the next playback starting at the edge after.
That beat belongs to the playback before and is not counted: after the start
edge ``CPL_STRAY`` reads 0. If ``apb_rst_n`` alone cuts a start short
(section 6.2), ``CPL_STRAY`` reads 0 with ``PB_UNITS``. As with the other
counters, software reads the new value once the status snapshot of section
5.3 has been refreshed.

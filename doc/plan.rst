.. ============================================================================
..  plan.rst                        Design specification and physical plan
.. ============================================================================

====================================================
Dianthus-RSE design specification
====================================================

1 Design
========

Dianthus-RSE is the RAID striping and playback reorder engine of a wideband
IQ recorder. It takes a 256-bit AXI4-Stream of IQ packets from the capture
front end, cuts it into 512-byte units, and spreads the units with rotating
XOR parity over ``NUM_DRIVES`` drive queues, which two egress ports send to
the NVMe host fabric. For playback it issues unit reads to the drives, takes
the completions back out of order on two ports, and sends the recording in
order on one playback port.

The block is one flat level, top module ``rse``, in ASAP7 at 1.35 GHz. At
``NUM_DRIVES`` = 16 it holds about 80,000 standard cells and 24 single-port
``fakeram7_64x256`` SRAMs. The behaviour at the pins is given in the
Dianthus-RSE interface specification, which is the reference for
verification. This document gives the structure, the clocking, the floorplan
and the margins behind it.

2 Main figures
==============

The main rates and sizes follow from the beat width and the clock, as listed
in the following table.

=============================== ================ =============================
Figure                          Value            Derivation
=============================== ================ =============================
Beat                            256 bits         one AXI4-Stream beat
Unit                            16 beats         512 bytes
Stripe                          N units          N-1 data units and 1 parity
Record rate                     345.6 Gb/s       256 bits x 1.35 GHz
Egress load at N = 16           368.6 Gb/s       record rate x N / (N-1)
Egress capacity                 691.2 Gb/s       two ports
Accumulator lines               16               one stripe in ingest, one
                                                 draining, 14 spare
Accumulator words               256              16 lines x 16 beats in
                                                 4 banks of 64
Stripe buffer slots             4                64 words / 16 beats
Outstanding playback units      16               4-bit tag
Reorder words                   256              16 tags x 16 beats in
                                                 4 banks of 64
Head-of-line latency            5 cycles         section 5.4, limit 6
=============================== ================ =============================

3 Units
=======

Each unit is one module in its own file. The units are listed in the
following table.

================= ============================= ==================== ========
Unit              Module                        Memories             Branch
================= ============================= ==================== ========
Ingest striper    ``rse_ingest``                none                 record
Parity engine     ``rse_parity``                4 accumulator banks  record
Drive queue       ``rse_drive_queue`` (N)       1 stripe buffer each record
Egress arbiter    ``rse_egress``                none                 record
Playback tracker  ``rse_playback``              4 reorder banks      playback
Registers         ``rse_regs``                  none                 always-on
Clock control     ``rse_clock_ctrl``            none                 root
Reset             ``rse_reset_sync`` (2)        none                 root
SRAM wrapper      ``rse_sram_64x256``           one macro            
Clock gate        ``rse_clock_gate``            none                 
Synchronizer      ``rse_sync``                  none                 
================= ============================= ==================== ========

3.1 Drive count
---------------

The drive count was set by trial synthesis at the slow corner, with every
register kept under its source name. The counts are given in the following
table. Without leaf clock gates, every register with an enable takes a
multiplexer in front of it, and 16 drives come to 108,514 cells. With one
level of leaf clock gates below the branch gates, 16 drives come to 78,948
cells, the nearest the range allows to the planned 80,000, so ``NUM_DRIVES``
is 16. Eight drives would give 62,528 cells. The largest single unit is the
playback tracker, whose eight write queues of four 256-bit entries and read
and skid registers come to about 41,000 cells without leaf gates.

============ =========== ============ ========= ===== ==========================
NUM_DRIVES   Leaf gates  Cells        Registers SRAMs Run
============ =========== ============ ========= ===== ==========================
16           no          108,514      32,366    24    trial synthesis 1
8            no          94,233       26,570    16    trial synthesis 2
8            yes         62,528       26,570    16    trial synthesis 3
16           yes         78,948       32,366    24    trial synthesis 4, chosen
============ =========== ============ ========= ===== ==========================

4 Record path
=============

4.1 Ingest and stripe assignment
--------------------------------

The ingest striper holds a skid buffer behind ``ing_tready`` and counts beats,
units and stripes. Stripe k has its parity on drive p(k) = N-1-(k mod N) and
its data unit j on drive (p(k)+1+j) mod N. The first data unit of stripe k+1
therefore lands on p(k), the parity drive of stripe k. To keep every drive's
units in stripe order, the parity slot of stripe k is reserved on p(k), and
its descriptor pushed, when stripe k opens. A stripe opens only when both its
first data drive and its parity drive have a free slot, because a full parity
drive would otherwise lose a unit or a descriptor.

``ing_tlast`` ends a packet of the front end and is only counted. A recording
ends when software clears ``REC_EN``. The open unit is then filled with zero
beats, the open stripe is closed with its parity over the units written, and
the parity unit is drained before the record branch is gated off.

4.2 Parity engine
-----------------

The engine keeps line k mod 16 for stripe k in four single-port accumulator
banks. Beat b of a line lies in bank b mod 4 at address {line, b[3:2]}. The
pipeline of one data beat is given in the following table.

====== ======================================================================
Edge   Step
====== ======================================================================
t      accumulator read of beat b issued (bank b mod 4)
t+1    read data registered and XORed with the channel copy of the beat
t+2    write-back to bank b mod 4
====== ======================================================================

The read at edge t+2 belongs to beat b+1 or b+2, so it never meets the
write-back in one bank. The first data unit of a stripe writes without
reading. The drain of line k starts once ingest has moved off drive p(k), or
once ingest has finished after a stop, when there is no next unit to move to.
It reads only a bank that the ingest read and write-back leave free. Ingest
starts no unit on a drive whose parity is draining, so the ingest and drain
writes never meet in one stripe buffer, and the drain's first write reaches
the buffer at least six cycles after the last ingest write to it. The drain
data reaches the queues through a copy in each channel, as the ingest data
does. At full ingest rate the two free banks rotate with the ingest, so a
drain that has found its phase reads one beat in every cycle.

4.3 Drive queues and egress
---------------------------

Each drive queue holds four units in its stripe buffer at address
{slot, beat}, and a four-entry descriptor FIFO in flip-flops. The buffer
serves one access a cycle, by priority the ingest write, the drain write and
the egress read. Descriptors leave in slot order, and a head descriptor is
served only when its unit is complete.

The egress arbiter serves the queues round robin onto two ports, granting a
queue to one port at a time for a whole unit. It skips a queue that ingest or
the drain writes or will write next. Without that rule both ports can lock
step with the ingest after a pause, each granted the queue that ingest is
about to write, so that together they send one unit in 16 cycles and the
backlog grows. The skip does not apply while the writer is waiting for that
queue's free slot, because ingest would then wait on egress and egress on
ingest. A drive's next unit is granted only after the last beat of its
previous unit has been transferred, so a slow port cannot reorder the units of
one drive.

The gather has three register stages: the read register beside each buffer,
one group register for each port in each group, and the final multiplexer
and output register at the east edge. A group is the eight queues whose
buffers face one channel, so each channel carries the gather of one group.
Two queues of one group can be granted to the two ports at once, which is why
each port has its own group register.

Ingest writes reach the queues from a copy of the write stage in each
channel, one edge after the write stage itself, so that no 256-bit bus crosses
the die in one cycle. The egress skip mask is delayed by the same edge. Reads are issued against
credits for a skid FIFO at each port. The output register and its skid
register form a register slice whose load enable is ``egrN_tready``, so a
falling ready never loses or repeats a beat.

5 Playback path
===============

5.1 Read issue and tags
-----------------------

The tracker issues one read request per data unit in recording order through
a register slice loaded by ``rdq_ready``. Tags are handed out as u mod 16 and
return in the same order, because units are released in order. Up to 16
units are outstanding.

5.2 Reorder banks
-----------------

Beat b of tag t is written to bank (b+t) mod 4 at address {t, b[3:2]}. The
tag offset spreads interleaved tags over the banks, where a plain b mod 4
lets four interleaved tags on both ports claim one bank for about eight
cycles at a time. Each completion port feeds four write queues, one for each
bank. In every cycle each bank serves, by priority, the playback read, then a
beat of the head tag (straight from the input register, or from a queue),
then the oldest waiting beat. Each bank chooses on its own, so one port can
write several banks in one cycle.

5.3 Completion map and release loop
-----------------------------------

The completion map holds one valid bit for each beat of each tag in
flip-flops. The release loop reads the head tag's next bit and advances the
head pointer in one cycle, with no SRAM in the loop. A tag is freed after its
last beat has been read. The playback port has a register slice loaded by
``pb_tready`` and a credit-based skid FIFO of at least five beats, bypassed
when empty.

5.4 Head-of-line latency
------------------------

A head-of-line completion beat reaches the playback port as shown in the
following table.

====== ======================================================================
Edge   Step
====== ======================================================================
E0     beat accepted on ``cplN``, captured in the input register
E1     bank write register beside the reorder banks, map bit set
E2     SRAM write, release loop selects the beat
E3     SRAM read
E4     read data register
E5     ``pb_tdata`` register, valid at the port
====== ======================================================================

The latency is five cycles against a limit of six.

6 Clocks and reset
==================

6.1 Clocks and modes
--------------------

The clocks in each mode are given in the following table.

=========== =============== ========= ====================================
Clock       ``func``        ``shift`` Load
=========== =============== ========= ====================================
core_clk    740.7 ps        10 ns     datapath, control, crossings
apb_clk     10 ns           10 ns     APB registers
=========== =============== ========= ====================================

Uncertainty is 22 ps for setup and 8 ps for hold on both clocks, with 5%
derates early and late. The two clocks are asynchronous. Every path between
them passes a two-flop synchronizer or is qualified by one, and is bounded by
a maximum delay of one ``core_clk`` period, ignoring clock latency.

6.2 Clock branches
------------------

``core_clk`` enters at the middle of the west edge. Three branch clock gates
sit at the root: record (ingest, parity, drive queues, egress), playback
(tracker, reorder banks, playback port) and always-on (registers, crossings).
The always-on gate is held enabled and is kept so that the three branches see
the same cell. A branch gate is enabled while its function runs, while its
work drains and while the core reset is asserted, so that the synchronous
reset reaches every branch. Every gate has ``scan_en`` as its test enable.
Synthesis may add one level of leaf gates on register enables, no deeper.

The insertion delay from ``core_clk`` to any sink is at most 380 ps at SS on
extracted routes. The tree is designed to 350 ps at SS, so that about 25 ps
of placement noise and the difference between placement estimates and
extraction stay margin. Its stages and their SS budgets are given in the
following table, beside the latest path of layout run b43 on extracted
routes (the figures of release 1.1 are in the README).

=========================================== ====================================== ========= ==========
Stage                                       Cell and load                          SS budget Run b43
=========================================== ====================================== ========= ==========
Port to the root buffer's output            BUFx16f beside the port: three branch  40 ps     38.3 ps
                                            gates and the ungated buffer
Branch gate                                 ICGx5 beside the root, its wire to the 35 ps     31.1 ps
                                            first node's drivers
Trunk, gate to tap                          up to four BUFx24 stages, each a line  160 ps    167.7 ps
                                            of at most 110 um
Tap                                         BUFx24, up to 16 clusters within 40 um 40 ps     42.0 ps
Cluster                                     BUFx24, up to 16 leaf gates and leaf   40 ps     48.3 ps
                                            buffers within 26 um (30 um in b43)
Leaf gate or leaf buffer, and its net       ICGx4 for up to 9 registers, BUFx12f   35 ps     33.3 ps
                                            for up to 16, within 15 um
Total                                                                              350 ps    360.7 ps
=========================================== ====================================== ========= ==========

The latest path of run b43 runs from the record gate east and then north to
a cluster of head-pointer registers above the SRAM column at x = 156 um. Its
trunk, tap and cluster stages are 7.7, 2.0 and 8.3 ps over their budgets, so
the path is 10.7 ps over the design aim and 19.3 ps under the limit. Two
placements at slightly different densities read 373.9 and 367.5 ps, so the
margin over the placements tried is 6.1 ps. The limit applies to
``core_clk``; the ``apb_clk`` tree, behind the slower edge that the
constraints give its port, reaches its latest register at 299.1 ps in run
b43.

Clock buffers and gates are SLVT cells, and clock nets are routed on M5 to
M7; the nets that carry no register or leaf gate have a non-default rule of
double width and spacing. The SRAM clock pins are taken off before the tree
is built and tapped onto the inner tree cell of their branch that arrives
nearest 40 ps ahead of the mean register, nearest first, which gives the
SRAM inputs hold margin and the read paths setup margin.

The tree is the project's own (``flow/clock_own.tcl``); the tree builder is
not used. The three branch gates (ICGx5) stand fixed beside the port under
one root buffer, and the ungated registers (reset synchronizers and branch
enables) hang on a second buffer there. Each branch gate, the ungated
buffer and a root buffer beside the ``apb_clk`` port drive a tree of fixed
levels, built from the registers up:

- Leaf gates. Synthesis gives each leaf gate at most nine registers. A gate
  whose registers lie more than 15 um apart is copied for each group of them
  within 15 um, with the same clock, enable and test enable (``scan_en``)
  nets as the original, and each gate stands at the middle of its group. A
  gate of more than two registers is an ICGx4, of one or two an ICGx2. The
  enable nets are repaired with the rest of the logic after the tree, and
  the equivalence proofs take each gate as the enable of its registers.
- Leaf buffers. The registers of a branch that no leaf gate drives are
  driven in groups of up to 16 within 15 um by a BUFx12f each, so that every
  register stands one cell behind the clusters, gated or not.
- Clusters and taps. Leaf gates and leaf buffers in groups of up to 16 within
  26 um are driven by a BUFx24 each, and clusters in groups of up to 16
  within 40 um by a tap (BUFx24). The cluster span keeps the far inputs of a
  group under the inner slew aim below even where an SRAM's clearance puts
  the cluster's buffer at a corner of its group.
- Trunk. The trunk's stages are the drivers and repeaters from the branch
  gate to a tap. The clusters are cut top down by place, at the middle of each part's
  box into four, or into two across a box more than twice as long as wide,
  until a part needs at most six taps; a node over a small part hands its
  taps up to its parent where the parent's fanout allows. Each node stands at
  the point of its part's box nearest to its parent, moved half way to the
  box's middle, so that every path runs one way in x and in y from the gate.
  A child further than 60 um from its node gets a driver of its own beside
  the node, so that its wire is a line rather than a branch of a star, and a
  wire longer than 110 um gets repeaters.
- Balance. The taps near the gate are reached up to 190 ps before the latest
  one. Each tap whose registers are reached more than 20 ps before the latest
  tap of the same clock, over all three branches and the ungated tree of
  ``core_clk`` together, gets delay buffers (BUFx4f, about 17 ps each at SS)
  ahead of it, in rounds on placement estimates once the SRAMs hang on the
  tree and the non-default rule is set. The latest tap is not padded, so the
  padding sets no insertion delay. The registers on port paths then lie
  within 27.8 ps of their mean at every corner (sign-off run s5a), against
  37.0 ps, although the padded taps are mostly cell delay and the far ones
  mostly wire.

Every tree cell is fixed on a free site at its place, at least 6 um from an
SRAM's side and 1 um from the next tree cell, and the logic is legalized
around it. Tree cells lined up against the SRAMs' sides, and a node's
drivers side by side, put the static drop at 4.5% (runs/clock_insertion.rst).
The branch gates are not moved to the trunk and have no copies, so each
branch keeps its own gate and the idle ratio its meaning.

The tree is sized by level, not by a slew aim. The sign-off holds the
clock-pin slew to 60 ps at TT. On the routed tree of run b43 the latest
edge over all register clock pins is 41.5 ps at TT and 47.9 ps at SS on
extracted routes, and 63.4 ps at SS on the tree stage's placement estimates, so an edge at SS on
estimates is about 1.32 times the extracted one, and 1.15 times that at TT.
The limit of 60 ps at TT is thus about 91 ps at SS on estimates, and the tree
stage holds register clock pins to 60 ps there (``CLOCK_SINK_SLEW_AIM``), a
third under it. The inner nets, which reach no register pin, have no clock-pin limit, only
Liberty's transition limits, which the electrical check holds. An edge slows
the next BUFx24 by about 0.22 ps for each ps (25.3 ps at 10 ps and 31.8 ps at
40 ps by its Liberty tables at SS), so the stage holds them to 80 ps
(``CLOCK_INNER_SLEW_AIM``), which costs a stage up to about 15 ps over a
sharp edge. The latest inner edges are at the cluster outputs, which is one
cause of the cluster stage's overrun. The stage stops when either
aim is missed. The builder's settings (``CLOCK_MAX_SLEW`` and the others)
serve only the builder's tree, which ``CLOCK_OWN_TREE = 0`` restores as in
release 1.0.

A fixed trunk from the port to one tap in each of 4 by 4 regions, with the
tree builder making only the trees below the taps, was tried in three forms
and came out later than the tree builder's own tree (45 to 65 ps on the mean
register). It stays in the flow behind ``CLOCK_TRUNK`` with the builder's
tree (``CLOCK_OWN_TREE = 0``), off by default, and the trials are recorded
under runs/.

6.3 Reset
---------

Each domain has its own synchronizer. The domain reset is asserted and
released on clock edges and is used as a synchronous reset, because ASAP7
scan flip-flops have no asynchronous reset. Registers whose data is qualified
by a valid bit have no reset. The handshake registers of the ports are
cleared one edge before the rest of the domain. The minimum lengths and the
effect of each reset alone are given in the Dianthus-RSE interface
specification, section 6.

6.4 Scan
--------

Every flip-flop is a scan flop (SDFHx1), swapped in after the floorplan and
stitched by location after the first placement into 16 chains: 15 on
``core_clk`` in vertical stripes and one on ``apb_clk``. A chain runs down the
west half of its stripe and back up the east half, so both of its ends lie
near the scan pins on the north edge. No chain ends on the first stage of a
synchronizer. The flops have only QN, so the chains invert at each stage.

Each ``scan_in`` and ``scan_out`` passes an AND gate with ``scan_mode``. The
interface holds ``scan_out`` at 0 outside scan mode, which the chain's last
flop, a data register without reset, would not do, and outside scan mode no
chain's first or last flop reaches a port. They are then not port registers
of the functional mode, whose clock arrivals must lie within 5% of the
period of the mean port register: the first flops of five chains are status
snapshot registers on the always-on branch, and were up to 58 ps early.

7 Memories
==========

All 24 SRAMs are ``fakeram7_64x256`` (33.25 x 46.8 um, one read-write port,
pins on M4 along the left edge, obstructions on M1 to M4). The kit gives a
typical-only Liberty view (218 ps clock to output, 50 ps setup and hold) and
no simulation model, so the project has its own. Timing through the SRAMs is
therefore an estimate, and the SRAM cell delays carry a 10% derate. Every
SRAM input is driven from a register and every output is registered before
any logic wider than a two-input gate.

8 Floorplan
===========

8.1 Outline
-----------

The core is a rectangle of aspect 1.4:1, north-south longer, sized for 63%
utilization of cells and macros. The first estimate gave about 235 um by
330 um. The RTL was frozen once the routed layout had passed gate-level
simulation, at the branch gate fix of commit 934d7ec, and later RTL changes
need a reason from a report, a review or a failing test. The one change since
then mends the enable detectors' behaviour across a core reset (interface
section 6.2). The outline was
fixed at the freeze from the frozen netlist, whose 14,407 um2 of cells and
37,346 um2 of SRAMs give the core and die listed in the following table at
63%, on the 0.054 um site and 0.27 um row grid.

============================ ========================
Outline                      Size
============================ ========================
Core                         242.244 um x 339.12 um
Core area                    82,150 um2
Margin, core to die edge     2.16 um
Die                          246.564 um x 343.44 um
============================ ========================

The floorplan uses this outline from the freeze on (``CORE_WIDTH`` and
``CORE_HEIGHT`` in the Makefile), and the floorplan check holds the netlist
to 63% within one point of it.

8.2 Regions
-----------

The floorplan follows the data flow, as listed in the following table.

============================== ================================================
Region                         Contents
============================== ================================================
West strip, north              ingest registers and striper, facing ``ing_``
Macro array, north and centre  four rows of stripe buffers and a row of the
                               four accumulator banks, in four columns of two
                               mirrored pairs, each pair's pins facing a
                               shared channel
East strip                     final gather, egress slices and skid FIFOs;
                               completion input registers further south
South band                     the four reorder banks in a row, completion map
                               and release loop; playback slice and skid FIFO
                               in the south-west corner
North edge                     APB registers, crossings, read issue, resets
============================== ================================================

Macros are placed R0 or MY only, so their M4 pins face a logic channel. A
channel holds the SRAM input and read registers of the two macros it faces
(about 1,040 flip-flops in each 46.8 um row, 624 um2) with two descriptor
FIFOs, the group registers of its group and one copy of the ingest write
stage (about 280 flip-flops). A 16 um channel would be 83% full before clock,
hold and repeater cells. The wiring sets the width as well. At its middle a
channel carries 256 ingest bits, 256 drain bits and 512 bits of gather for
its group, 1,024 tracks, against about 1,100 tracks of a 24 um channel on
M3, M5 and M7 after the router's 25% reduction. The channels are 27 um wide
to leave room for the clock and for repeaters. The widths across the array
are derived in the following table for the frozen outline.

============================ ===========
Strip, west to east          Width
============================ ===========
West strip                   15 um
Macro columns, 4 x 33.25 um  133 um
Channels, 2 x 27 um          54 um
Gap between pair backs       6 um
East strip                   34.2 um
Core width                   242.244 um
============================ ===========

The macro rows stand 4.32 um apart, so that wires across a column have M2
and M4 beside M6, which alone crosses an SRAM. Of the height left over by the
array, the north band takes 20% and the south band 80% (32.2 um), because the
south band carries the completion data to the reorder banks and their read
data to the playback port in the south-west corner. The runs behind these
choices are recorded under runs/.

8.3 Pins
--------

The pins are placed by edge as listed in the following table. The ``egr`` and
``cpl`` registers sit at the east edge and the ``pb`` registers in the
south-west corner, so that the change order (``pb`` moved to the west half of
the south edge, ``egr`` and ``cpl`` budgets tightened to 52%) is met by the
base layout.

==================================== =========================================
Ports                                Edge
==================================== =========================================
``ing_*``                            west, north part
``core_clk``                         west, middle
``pb_*``                             west, south part beside the corner
``egr0_*``, ``egr1_*``               east, north part
``cpl0_*``, ``cpl1_*``               east, south part
``rdq_*``, ``apb_*``, ``apb_clk``,   north, centre
resets, ``scan_*``
==================================== =========================================

8.4 Power grid
--------------

Signals route on M1 to M7. M8 and M9 carry only the power mesh, reached from
the M1 rails and the SRAMs' M4 supply pins through straps and via stacks on
the layers between. The static drop is at most 3% on each rail at SS, the
corner of every target, with each SRAM counted at 1.8 mW. There is one level,
so the whole drop limit belongs to this block.

The straps of each layer are listed in the following table. Each layer
carries a VDD and a VSS strap in every pitch.

====== ========== ========= ========== ==========================================
Layer  Direction  Width     Pitch      Note
====== ========== ========= ========== ==========================================
M1, M2 horizontal 0.018 um  0.54 um    rails along the rows
M5     vertical   0.12 um   5.4 um     core; 7 straps at 4 um over each SRAM
M6     horizontal 0.288 um  10.224 um  a fifth of the macro row pitch, so that
                                       both nets cross every gap between rows
M7     vertical   0.544 um  21.6 um
M8     horizontal 2.0 um    10.8 um    the layer's largest width
M9     vertical   2.0 um    10.8 um    the layer's largest width
====== ========== ========= ========== ==========================================

The grid is fed at a bump array of 43.2 um, VDD and VSS alternating in a
checkerboard, 48 bumps in 8 rows and 6 columns centred on the die. Each bump
has a 16 um pad on the M9 strap of its own net. The sign-off configuration
gives each pad as points on the part of that strap that lies under it,
written by ``scripts/bump_sources.py`` from the final DEF.

The gaps between macro rows need care, because no strap above M4 can cross
an SRAM except on M5 over its own supply pins, and a gap row reaches the mesh
only through the core's M5 straps inside the gap and the M6 pair along its
middle. The gaps are fed as follows.

* The SRAM grid has no halo, so the core's M5 straps run over every row of
  each gap and take each rail at every crossing. With a halo of 1 um the
  straps stopped short, and the outer rows of each gap fed their cells along
  the M2 rails from the channels, 33 um away (7.4% of drop in run s2).
* Each gap has a second M5 pair midway between the core's pairs, with the
  same via stacks down to the rails and up to the M6 pair, so that a gap row
  meets a strap of each net every 2.7 um.
* The channel beside each end of a gap, for 8 um and short of the next
  macro, and 6 um above and below the gap, has the same second M5 pair. The
  tree builder stacks up to eight tree buffers side by side where a branch
  point falls at the mouth of a gap, and such a stack was the worst drop on
  both rails once the gap itself was fed (3.1%). Spreading the tree buffers
  instead passed the drop but moved the clock arrivals by up to 50 ps.

With these straps sign-off run s3 read 2.76% (VDD) and 2.57% (VSS) at SS
(runs/static_drop.rst).

9 Verification
==============

The reference model in SystemVerilog and the interface specification come
before the RTL. The self-checking testbench is written from the interface
specification and checks against the model. The playback tag and reorder
protocol is model-checked in Murphi (section 10).

The project's own checks cover what the sign-off command does not measure:
utilization at the floorplan, SLVT share (at most 35% of instances), clock
insertion (at most 380 ps), the idle-power ratio (at most 15% of full load), a
scan shift simulation through every chain, and a four-state simulation in
which no control output is unknown after reset. There is one level, so flat
timing across a hierarchy does not apply. The SDC sets no slew limit on clock
paths, so no clock slew script is run, and the sign-off command holds the
clock-pin slew to its own limit. A last script holds the bump points of the
sign-off configuration to the M9 straps of the final layout.

9.1 Testbench runs
------------------

The testbench ``rse_tb`` holds one ``rse`` at its default size and reads
``NUM_DRIVES`` from the ID register. It models the partners of every stream:
an ingest source, the drives (an egress sink that stores every unit by drive
and unit index, a read request sink and a completion source that returns each
unit on ``cpl0`` or ``cpl1`` with tags interleaved and out of order), a
playback sink and an APB master. The reference model in SystemVerilog gives the
units that each drive must receive, in order, from the beats that ingest took,
and the read requests and playback data from the stored drive contents.

The following checks apply in every run:

* every unit on egress against the model, in order for each drive, with
  ``tdest``, ``tuser`` and ``tlast`` framing, and no drive on both ports at once,
* every ``rdq`` request and every ``pb`` beat against the model, with ``pb_tlast``
  on the sixteenth beat,
* every ``pb`` beat after the transfer of its completion beat, because a reorder
  bank can still hold equal data from an earlier use of the tag,
* valid and payload held until the transfer on ``egr0``, ``egr1``, ``rdq`` and
  ``pb``,
* handshake outputs at 0 from the third edge of a core reset until the engine is
  enabled again, and ``apb_pready`` at 0 from the third edge of an APB reset,
* no wait state on APB, except up to four after a reset is released,
* no unknown value on a handshake output or on APB read data after reset, in
  the four-state simulator,
* a watchdog of 150,000 core cycles.

Each run is selected with ``+test=NAME`` and takes ``+seed=N``. The runs are
listed in the following table.

============= =============================================================== ==========
Run           Covers                                                          Finding
============= =============================================================== ==========
workload      A recording of 17 stripes and part of another, so that the      DR-4
              parity rotation and the accumulator lines turn over, then a
              second recording while the first plays back. Prints
              ``record_gbps``, ``playback_gbps`` and ``hol_latency_cycles``.
idle          A short recording and its playback, then both stopped while
              APB reads run. Prints ``idle_start_ns`` and ``idle_end_ns``
              around the window for idle power. Every handshake output
              stays at 0.
backpressure  Recording and playback together with the ready inputs of        DR-7
              ``egr0``, ``egr1``, ``rdq`` and ``pb`` toggling every cycle,
              random, in bursts and sparse, and gaps in ingest and
              completion valid.
record_end    Stops after 0 and 1 beats, at unit and stripe boundaries and    R5
              one beat either side, across the unit index wrap, with beats
              still offered (``ing_tready`` falls in time and the held beat
              opens the next recording), and a restart while the previous
              recording drains. ``ing_tlast`` never, always and at random.
              Egress held with 3, 6 and 12 beats unsent, while
              ``REC_BUSY`` must stay 1.
core_reset    Core reset of 16 cycles with 16 tags outstanding and both       DR-6, DR-8
              egress ports inside a unit, and once at a random point. An
              APB access in the first cycle after, registers kept, status
              zero, engine stopped until the enables are written again,
              then stray beats counted in ``CPL_STRAY``. Then ``REC_EN``
              and ``PB_EN`` each written from 0 to 1 at every cycle from 6
              before to 16 after the release of a 24-cycle core reset, and
              a start of each held behind a drain when the reset comes.
apb_reset     APB reset of 8 cycles reaching the pin at six positions around  DR-8
              a STATUS read, a CTRL write that stops and a CTRL write that
              starts, at random points of the core clock. An access in the
              first cycle after, registers zero, and the core stops as for
              a register stop and keeps its counters.
both_reset    Both resets at their minimum lengths at power-up and twice in   DR-5
              mid-traffic, each followed by full recording and playback.
hol           Tags t and t+4 streamed on the two ports so that one port       DR-1, R3
              builds a backlog, then the head tag on that port, for each
              port. Then the next tags stream at one beat a cycle on
              ``cpl0`` while the head tag plays, from four offsets, and
              ``pb`` must not pause. Then 32 rounds of 16 units, in which
              tag r mod 16 is held as the head with none of its beats
              (first 16 rounds) or 1 to 15 of them, while every later
              tag completes newest first. ``pb`` must stop at the
              missing beat, then follow the rest as they arrive 2 to 8
              cycles apart.
interleave    Four tags beat by beat on each completion port, then random     DR-2
              interleave. Playback must run at one beat a cycle. Prints
              ``interleave_playback_gbps``. Then four tags on each port
              whose next beats all fall in one reorder bank, so that the
              write queues of that bank fill and hold off completions.
egress        Both egress ports paused under full-rate ingest and released:   DR-3, R1, R2
              ingest must return to one beat a cycle, and both ports must
              carry units of one group together. Then slow random
              egress with full queues at every stripe opening, and one port
              paused. Seed 77 is kept because its random part reaches the
              round-mask state of section 9.2 by chance. The run ends with
              the directed round-robin case of section 9.2, which reaches
              that state at any seed.
pb_stop       Playback stop with 16 tags outstanding, unit 1 half sent,       DR-6, R4
              later units complete and a request presented on ``rdq``:
              unit 1 completes with ``pb_tlast``, nothing later is sent,
              stray beats are counted (also a train of them meeting the
              last completion beats), no request follows. Then a stop with
              ``pb`` held inside unit 0, and a full playback whose last
              beats are held on ``pb`` while ``PB_BUSY`` must stay 1.
regs          Reset values, address bits [1:0] ignored, read-write
              patterns, ``apb_pslverr`` on read-only and unmapped
              addresses, refused writes while an enable is 1, and status
              read 17 APB cycles after an event.
============= =============================================================== ==========

The figures of the workload run are compared with the specification's limits
in the testbench itself, so a run below one beat a cycle or over six cycles of
head-of-line latency fails.

In the ``core_reset`` run each enable write is placed against the release of
``core_rst_n``, counted in core edges, and the bench checks where it landed.
Every handshake output stays 0 until the write has completed and the third
edge after the release has passed. The first ``ing_tready`` transfer must come
within five edges of the later of the release and the write's access edge, and
the first ``rdq`` request, unit 0 at ``PB_BASE``, within six. The recording,
or the playback of four units, then runs to its end against the model. A
start held behind a drain must leave every handshake output and ``STATUS`` at
0 for 400 cycles after the release, with the enable still 1, and a later write
of 0 and then 1 must start normally.

9.2 Known misses
----------------

The mutant check of the sign-off command leaves five survivors. Each of them
was applied alone, with the sign-off command's own mutant selection, and the
twelve runs were repeated with a trace of every output port at each
``core_clk`` edge and of the APB outputs at each ``apb_clk`` edge. Monitors
on the internal terms of each mutant were added in a copy of the RTL. These
traces and monitors were made outside the repository and are not part of the
bench. Four survivors gave the same trace as the RTL in every run, and the
fifth changes only the cycle in which one drive becomes eligible for egress.
None of them can be caught at the pins without demanding behaviour that the
interface specification leaves free, so the design and the bench are left as
they are. The survivors are listed in the following table.

================================== ==========================================
Mutant                             Effect at the pins and reason
================================== ==========================================
``start`` stuck at 0 in the clear  None. A recording starts only with every
of the pointers of queue 12        queue idle, and then head equals tail and
(head, tail, read beat)            the read beat is 0, which the monitor
                                   confirmed at every start of every run. The
                                   queue goes on from the slot where it
                                   stopped, and slot numbers never reach a
                                   port.
``head_tag`` bit 0 stuck at 0 in   None. Tag 9 stays marked live from its
the release clear of ``live``      release until its next request or the end
(tag 9)                            of the playback. It has received all 16
                                   beats by then, so no beat for it is
                                   accepted, written to a bank or mapped in
                                   that time. The monitor saw 115 releases of
                                   tag 9 and no such access after any of
                                   them.
``|cpl_ready | |in_valid`` stuck   ``pb_busy`` falls one ``core_clk`` cycle
at 0 in ``pb_busy``                earlier when a stray beat is accepted at
                                   the edge where a stopped playback ends.
                                   The beat is counted in ``CPL_STRAY`` at
                                   the next edge either way, and the playback
                                   clock branch then closes one edge sooner
                                   with no register left to change. Only a
                                   status snapshot taken in that one cycle
                                   could differ. The Dianthus-RSE interface
                                   specification ties the fall of
                                   ``PB_BUSY`` to no cycle (sections 4.4 and
                                   5.3), and rule 6 of section 10.3 does not
                                   count the input register. The ``pb_stop``
                                   run reaches the case once, with an
                                   unchanged trace.
``fifo_count == 0`` stuck at 1 in  None. A beat in a port FIFO always belongs
the egress idle term               to a unit whose header is still counted
                                   and whose drive bit is still set, so the
                                   other terms already hold the port busy.
                                   The monitor never saw the FIFO term
                                   decide.
Beat bit 2 inverted in the         The unit is marked complete at beat 11
unit-complete term of queue 12     instead of 15. The ingest mask keeps the
                                   drive out of the arbiter until ingest has
                                   moved on, so no read can reach the
                                   missing beats, and the drive becomes
                                   eligible two cycles earlier. In the traces
                                   the first unit of drive 12 starts two
                                   cycles earlier, and later units of other
                                   drives may then move in time, port or
                                   order. Section 3.3 of the interface
                                   specification leaves the port and the
                                   order of units of different drives free
                                   and gives no delay from ingest to egress.
================================== ==========================================

The first, second and fourth survivors are equivalent in every reachable
state. The sign-off command's proof does not decide them within its time on
the full design, so they are drawn and counted as survivors.

The round-mask mutant (``round_mask[3]`` stuck at 1 in the term that places
drive 7 ahead of drive 3) lets one port read two queues at once. It acts
only when the last grant went to one of drives 3 to 6, drives 3 and 7 are
ready, and no other drive that the round reaches before drive 3 is ready.
Random traffic rarely builds that state. Before the directed case, seven of
seeds 1 to 400 of the ``egress`` run caught the mutant, one of them seed 77.
The ``egress`` run now ends with a directed case that builds the state at any
seed, as follows.

1. Drives 0 to 2 of a new recording are sent.
2. The port that takes drive 3 is held after four beats, so that it cannot
   finish its reads and stays granted.
3. The other port sends the rest of stripe 0, its parity and stripe 1 up to
   drive 2. The stripe 1 unit of drive 3 waits behind the held unit.
4. Drives 4 and 5 of stripe 1 are written, and the second port is held
   after the first beat of drive 5.
5. Drive 6 is written and drive 7 half written, so that ingest masks drive 7.
6. The first port is released until the last beat of its drive 3 unit. It
   comes free before that beat and takes drive 6, the only ready drive. It
   is held again after that beat, with most of drive 6 still unread.
7. Drive 7 is completed and the second port is released.

When the second port comes free, drives 3 and 7 are ready, every other drive
is empty, sending or masked, and the round starts above drive 6. The case
demands no order between the two drives. The mutant grants both to one port,
which merges their beats, and the scoreboard finds the data of drive 7
wrong. The case passed on the RTL and failed on the mutant at each of seeds 1
to 20 of the ``egress`` run, built on the sign-off command's mutated design.
The other round-mask mutant in the draw (a term stuck at 1 that lets drives 4
and 8 block each other) is caught by the paused ports of the same run at
each of those seeds.

With the directed case in place, the bench, coverage and mutant checks of the
sign-off command on the frozen RTL pass all twelve runs, cover 100% of lines
and branches, and catch 27 of 30 mutants over all modules and 18 of 20 in
control logic. The five misses are those of the table above.

10 Playback protocol model
==========================

The playback tag and reorder protocol of ``rse_playback`` is checked by two
Murphi models in ``model/murphi``. ``make model`` runs both through
``model/murphi/run.sh``, which generates each verifier with rumur, compiles it
with ``-O2 -mcx16`` and fails when a model reports an error or runs past 300 s.
The run is kept out of CI.

10.1 Models
-----------

``playback_protocol.m`` holds the messages between software, the tracker, the
drives and the playback sink. The read request, every completion beat and
every playback beat is a message, with one slot on ``rdq``, on each completion
port and on ``pb``. Each beat carries its unit, beat number, playback run and
a stray mark as model data, so the sink can check what it receives. A message
that arrives in a state that does not expect it fails an assertion.

``playback_pipeline.m`` steps the tracker one ``core_clk`` edge at a time. It
holds the input register of each completion port, the per-bank write queues of
each port with their arrival order, the bank input registers, the SRAM
contents, the completion map, the release loop, the read pipeline, the skid
FIFO and the ``pb`` register slice. The stages follow the head-of-line table
of the specification (E0 input register, E1 bank register and map bit, E2 SRAM
write and loop selection, E3 SRAM read, E4 read data register, E5 ``pb``
register). The only stalls are the completion ready, the read credits of the
skid FIFO and the ``rdq`` and ``pb`` ready inputs.

Both models check the following properties.

=================== ==========================================================
Property            Check
=================== ==========================================================
Ownership           a held tag belongs to unit u with u mod TAGS equal to the
                    tag, between the head and the last issued unit; the
                    drives and the tracker agree on every owed tag
Data                every beat written or played is the beat requested for
                    that unit and position in the current playback
Order               units and beats leave in order, ``pb_tlast`` only on the
                    last beat, and a playback never ends inside a unit
Deadlock            from every state, playback can drain to idle, and a full
                    playback can follow (Murphi liveness, checked as reachable)
Bank access         one operation per bank and at most one read per cycle
Queues              no write queue or skid FIFO overflow
Head-of-line bound  a head-of-line beat is in the ``pb`` register within 6
                    edges of its acceptance (pipeline model)
=================== ==========================================================

10.2 Sizes and results
----------------------

Requests already collide at the sizes below. Two ports with two or three tags
interleave beats of different units on both ports, so a bank receives writes
from both ports and a playback read in one cycle. Four beats over two banks
place two beats of a tag in each bank, so the head tag, the other tag and the
read meet on one bank. Three or four units wrap the tag ring, so a tag is
reused while its earlier unit is still being played.

The sizes and results are given in the following table (4 threads).

==================== ====================== ======================
Item                 playback_protocol.m    playback_pipeline.m
==================== ====================== ======================
Tags                 3                      2
Beats a unit         4                      4
Banks                not modelled           2
Completion ports     2                      2
Units a playback     1 to 4                 3
Write queue depth    not modelled           2 per port and bank
Skid FIFO            not modelled           4 beats
Reachable states     532,982                938,598
Run time             8 s                    262 s
==================== ====================== ======================

Nearly all of the pipeline model's time goes into the liveness check, which
rumur runs on one thread. It is the model to cut down first if the run grows.

10.3 Decisions
--------------

The interface specification left the following rules open. The models use
them, and the RTL and the testbench must follow them.

1. A start written while a stopped playback still drains waits until
   ``PB_BUSY`` falls. It is cancelled if ``PB_EN`` falls again first.
2. A unit counts as started once the release loop has read its first beat for
   the ``pb`` port. The beat can then no longer be withdrawn, because
   ``pb_tvalid`` may not fall before the transfer, so a stop completes that
   unit. Section 4.4 of the Dianthus-RSE interface specification says
   "presented on ``pb``" for this reason.
3. A tag is outstanding from the edge after its ``rdq`` transfer. The input
   register captures, with each beat, whether the tag was outstanding before
   the acceptance edge, so a beat accepted at the edge of the transfer is
   stray.
4. A completion beat is classified against the tag state before the edge. A
   beat for a tag that the release loop frees at the same edge is stray.
5. A map bit is set only for a beat of an open tag. Beats of tags dropped by a
   stop may still be written to the banks, but they never set a map bit.
6. ``PB_BUSY`` falls only when every tag is free, ``rdq_valid`` is 0, and the
   write queues, bank registers, read pipeline, skid FIFO and ``pb`` register
   are empty.
7. ``cplN_tready`` is registered. It is 1 only while playback is busy and every
   write queue of the port has room for the beat in the input register and
   one more beat.
8. The head tag used for the bypass is the release loop's registered head
   pointer. Among writes for one bank, a queued beat of the head tag goes
   before the bypass beat, and other queued beats go oldest first, with port
   0 first for beats of one cycle.
9. A beat of another tag always spends one cycle in its queue, also when its
   bank is idle. The RTL departs from this rule: such a beat is written
   straight to its bank when the bank is idle and neither port has a beat
   queued for it, because the extra cycle stalls playback when tags stream at
   one beat a cycle on one port. The model's head-of-line and queue bounds
   assume the rule, so this path is covered by simulation only.
10. The loop reads only while the reads in flight, the skid FIFO and the
    ``pb`` register hold fewer beats than the skid depth plus one.
11. The head-of-line bound is checked only while ``pb_tready`` stays 1, and not
    for units dropped by a stop.
12. The drives never send a beat for a tag after its sixteenth beat once the
    tag has been requested again. Such a beat cannot be told apart from the
    new unit's beat (see CE-1).

10.4 Counterexamples
--------------------

Each counterexample below led to a rule of section 3. Edges are counted from
the first edge with ``PB_EN`` at 1 in the reduced model. The testbench
replays the same order at full size, where the tag numbers carry over and beat
3 of the model stands for beat 15.

**CE-1 Stray beat taken as the first beat of a reissued tag (messages model with stray beats allowed during a reuse, rule 12)**

================ ==========================================================
Step             Event
================ ==========================================================
1                playback starts with ``PB_COUNT`` = 2
2                ``rdq`` presents unit 0, tag 0, ``rdq_ready`` = 0
3                ``cpl1`` presents a stray beat with tid 0
4                ``rdq`` transfer of tag 0
5                ``cpl1`` transfer of the stray beat, taken as beat 0 of unit 0
================ ==========================================================

The tracker cannot tell the stray from the unit's first beat. The replay test
presents a tid 0 beat on ``cpl1`` with ``cpl1_tready`` held low by a full
queue, lets ``rdq`` transfer tag 0, and expects the beat to be taken as beat 0
of unit 0. That outcome is allowed, and the integration notes state rule 12.
A second test accepts the stray at the same edge as the ``rdq`` transfer and
expects ``CPL_STRAY`` to count it (rule 3).

**CE-2 Stray beat counted as data after a same-cycle free (pipeline model, rule 4)**

The first pipeline model compared the received count after the release loop
had freed the tag in the same cycle. All beats of tag 1 (unit 1) arrived on
``cpl0``, and a seventeenth tid 1 beat was accepted on ``cpl1`` one edge
before the loop read beat 3 of tag 1. The count was already zero, so the stray
was taken as beat 0. The replay test sends a seventeenth tid 1 beat on
``cpl1`` at each of the five edges before ``pb`` shows the last beat of unit 1
and expects ``CPL_STRAY`` to count it in every run.

**CE-3 Stale map bit after a stop (pipeline model, rule 5)**

The first pipeline model set a map bit for every bank write. The trace is
given in the following table (2 tags, ``PB_COUNT`` = 3).

====== ===================================================================
Edge   Event
====== ===================================================================
1      playback starts
3, 5   ``rdq`` transfers of unit 0 (tag 0) and unit 1 (tag 1)
4-10   ``cpl0`` carries tag 0 beats 0 to 3 and tag 1 beat 0
12-14  tag 0 is freed, ``rdq`` presents and transfers unit 2 (tag 0)
15-16  ``cpl1`` carries unit 2 beats 0 and 1, ``cpl0`` tag 1 beat 1
17-18  unit 0 starts on ``pb``, ``cpl0`` tag 1 beats 2 and 3
18     ``PB_EN`` falls, tag 0 (unit 2) is dropped
20     ``cpl1`` carries unit 2 beat 3
21     tag 0 is freed (all beats arrived), and at the same edge unit 2
       beat 0 leaves its queue and sets the map bit of free tag 0
24     ``PB_BUSY`` falls and ``PB_EN`` rises
27     ``rdq`` transfer of the new unit 0 on tag 0
28     the loop reads beat 0 of tag 0 before it arrives
====== ===================================================================

Unit 2 beat 0 waited five cycles in its bank queue behind head-tag writes and
playback reads, and its tag was freed before the write. The replay test stops
playback while the last unit of a 16-tag window has beat 0 queued behind a
burst of head-tag beats for the same bank, then delivers the rest of that
unit, restarts at once and checks the first unit of the new playback.

4.4 Ready rule without the in-flight beats

A simpler ready rule, ``cplN_tready`` at 1 while every write queue of the
port has one free entry, was also checked and gave no overflow at this size
(1,003,198 states in 296 s). The model keeps rule 7, which holds by
construction, because the reduced queues of two entries do not show whether
the simpler rule is safe at full depth.

10.5 Not covered
----------------

The models leave out the following, which the testbench must cover.

* 16 tags, 16 beats, four banks and the real queue and skid depths.
  Throughput of one beat a cycle (DR-2) is not checked.
* Core reset and APB reset in mid-traffic (DR-6). ``PB_EN`` changes reach the
  tracker at once, without the synchronizer.
* The ``rdq_drive`` and ``rdq_unit`` fields, the data width, and the
  ``CPL_STRAY`` and ``PB_UNITS`` counters.
* Ingest, egress and the record path.

The head-of-line bound of 6 held in every reachable state of the pipeline
model. Whether 5 is also met was not checked. No deadlock on a stop and no queue overflow were found
with the rules of section 3.

11 Spare cells and the metal revision
=====================================

Release 1.2 adds spare cells to the change-order revision (the second
stepping) and builds a third database from it, the metal revision, which
carries the one functional change of interface section 8 in the wiring of
M1 to M4 alone. The base revision is not touched.

11.1 Spare cells
----------------

The spares are sized for a combinational fix of about 40 gates anywhere in
the core: a clear or enable added to a 32-bit register, a changed decode, or
a repaired select, each with its buffering. Such a fix mostly needs two-input
gates and buffers, a few complex gates, and a tie for a removed term. The
spares stand in groups, one cell of each kind and drive listed in the
following table in every group.

============================ ===== ============================================
Cell (LVT)                   Count Use
============================ ===== ============================================
``INVx1``                    2     polarity, local select
``INVx3``                    1     a select of up to 16 loads
``BUFx2``                    2     local fan-out, hold delay
``BUFx4f``                   1     a long wire or a bus-wide select
``NAND2x1``                  2     decode, AND with inverted output
``NOR2x1``                   2     decode, clear with inverted data
``AND2x2``                   5     bus-wide clear or enable
``OR2x2``                    2     added term
``XOR2x1``, ``XNOR2x1``      1, 1  parity, compare, conditional inversion
``AO22x1``                   1     two-input multiplexer, with an ``INVx1``
``AOI21x1``, ``OAI21x1``     1, 1  gated term
``AOI22x1``, ``OAI22x1``     1, 1  two terms at once
``TIELOx1``                  1     holds every input of the group at 0
============================ ===== ============================================

A group thus holds 24 logic cells and one tie cell. The kit has no two-input
multiplexer cell, so ``AO22x1`` with an inverter on the select stands in for
one. The LVT flavour is the middle of the kit's three: a fix on a path of
little slack gains speed over RVT, and the spares' leakage stays about a
tenth of SLVT's.

**No spare flip-flops.** The change order freezes the clock tree, so a spare
flip-flop would have its clock pin tied: it could be neither clocked nor put
on a scan chain, and a fix that took it would break full scan. A fix that
needs new state goes to an all-layer revision.

**Groups.** Group centres lie on a grid of 30 um in both directions over the
core, starting 15 um inside its lower left corner, which gives 8 columns and
11 rows. A centre takes a group if the rows within 10 um of it hold at least
30 um of free sites in runs of 2 um or more. Centres inside macros, or in
channels already full, take none. Where a register then lies more than
35 um from every group centre, the free sites nearest to it take one more
group, until none is left. This bound is 5 um inside the check's, because a
group's cells spread around its centre. The north band is the known case,
since the top grid row stands about 20 um below it. The groups thus fall in
the channels, the strips, the gap between the pair backs, the macro row gaps
and the south band, and their number follows from the layout: run e29 has
72 groups, 63 on the grid and 9 for registers, with 1,728 logic spares and
72 ties. Each group's cells stand on the free sites nearest to its
centre, so that one tie net of a few um holds their inputs. One ``TIELOx1``
thus drives 48 inputs; the tie net is static, and the kit's Liberty sets no
capacitance or fanout limit on it.

**Reach.** The spare check measures, from each register's place, the
Manhattan distance to the nearest group centre and the number of spare logic
cells within 80 um, with a count for each function. It fails if any register
lies more than 40 um from a group or has fewer than 48 spare logic cells
(two groups) within 80 um. A route around the macros can be longer than the
Manhattan distance; the metal revision measures its real wires (section
11.2, step 7).

**Budget.** The statement of work allows 3% of the base's instances to be
added or moved. The base has 110,063 instances without filler and tap cells
(``make eco-compare``), so the limit is 3,301. The sign-off goal counts
``cells_added + cells_moved`` of the revision against the base, which holds
the spares, their ties and the change order's own cells (27 in release 1.1,
run e28) together. Resized cells are counted apart, as in release 1.1.

**Placement.** A stage of the revision, after the changed cells are placed
and before the route, removes any filler, finds the free sites by query,
places each group on the free sites nearest to its centre without moving any
other cell, and fixes the spares in place. Each group's inputs are tied to
its ``TIELOx1``, the outputs are left open, and the spares and ties are kept
from optimization (``dont_touch``), so that no repair sizes, buffers or
removes them. The tie nets are held to M2 to M4, so that a
metal fix can move their pins, and are routed with the rest of the touched
nets by the same incremental route that release 1.1's change order used. The fill
stage fills around the spares afterwards. The sign-off's structure check
needs no entry for spares with open outputs and tied inputs, and its frozen
check does not count them as logic changes: it failed on an ``except`` entry
for them that matched no change, so they are not listed there. The
revision's goal counts them with the cells added.

**SLVT share.** The spares are LVT and dilute the SLVT share. The SLVT check
reports the share with and without them.

**Counting.** The design's size stays that of the synthesized netlist. The
README gives the spares and their ties apart from it.

11.2 Metal revision
-------------------

The metal revision is built from the routed change-order revision by the
following steps, each a scripted stage of ``make metal``.

1. **Patches.** The RTL, model and bench changes of interface section 8 are
   patches under ``eco/``. The stage copies ``rtl/``, ``model/``, ``tb/`` and
   ``sim/`` into the metal revision's build folder and applies them there; a patch
   that does not apply fails the stage. The frozen sources stay as they are,
   and the metal revision's design file names the copy, so that the bench,
   coverage, mutants, equivalence and sign-off all read the patched
   sources, and the base and change-order revision the frozen ones.
2. **Resynthesis.** The patched copy is synthesized with the base's script
   and settings. This netlist is the reference of the equivalence proof of
   the routed metal netlist.
3. **Changed cone.** The base's synthesized netlist, which the change-order
   revision is proved equal to, is compared with the resynthesized one,
   register by register, with registers and clock gates paired by name.
   The registers found to differ make the changed cone, expected to be
   ``CPL_STRAY`` [31:0] and bits 8 and 9 of the APB read data register.
   The comparison stops at the differences it finds, and what it finds
   varies between runs on the same netlists; it compares the data pins of
   enable registers, so it can also list a register whose next state is
   unchanged but whose enable and data the patched synthesis splits
   otherwise (``u_playback.pb_done`` in the release run). The mapping
   therefore notes a register found to differ that is not on its list, and
   a listed register that was not shown to differ, and fails only where the
   comparison lists none. The proof of the routed netlist against the
   patched RTL decides, and fails on any register whose change the mapping
   left out.
4. **Mapping.** For each changed register the new next state is written as
   its old next state and one new term, as listed in the following table.
   The existing nets that the terms need are found by query from named
   registers and pins.

   ============================= =============================================
   Register                      New next state
   ============================= =============================================
   ``CPL_STRAY`` [n]             old next state AND NOT playback start
   APB read data bit 8           old next state without the ID read term
   APB read data bit 9           old next state OR the ID read term
   ============================= =============================================

   The start is built anew from the four registers it comes from: the AND
   of the synchronized ``PB_EN`` and the APB liveness flag (a ``NOR2`` of
   their inverted outputs) and the AND of the inverted ``enable_seen`` and
   ``active`` (an ``AND2``). The clear net that synthesis built for
   ``PB_UNITS`` is not used, because it takes don't-cares under that
   register's clock gate, and its last nets run late and on M5. Both pairs
   are carried to each region of loads by chains of spare repeaters and
   joined there, by a ``NAND2`` for each chunk of loads. The farthest region
   is served first, and a later region's chain branches off the hop of an
   earlier one that is nearest to its loads, so that the regions share a
   trunk, but only where that hop is at least one run (80 um) nearer to
   them than the chain's source, so that a branch does not double back
   along the trunk. Where the
   register's data gate is an AND-type cell that takes the synchronous
   reset as a term, that pin moves to a clear of the reset and the start
   (an ``AOI21`` with the reset inverted, or an ``AND2`` of the reset and
   the inverted start), which adds no gate to the data path. The reset is
   found as the one root that reaches the data gates of at least half of
   the counter's bits. A bit whose reset lies deeper, or whose reset net
   reaches M5, takes an ``AND2`` at its data input instead, and a bit whose
   data net reaches M5 takes it in front of a plain AND term of its data
   gate. A bit whose data gate is an ``AOI21`` or ``AOI211`` with a
   single-input OR term on M1 to M4 takes an ``AO22`` of the two chain ends
   and that term's net there, so that the start forces the term to 1 and
   the count's own path through the gate keeps its length. The ID bits set to 1 take one active-low read term, 0 while the ID
   is read into the register, as an AND term of the inverted AND that sets
   each of them (a ``NAND2``, or an AND-type cell behind an inverter). Bit
   8's pin on that term joins another input of its gate, and bit 9 takes an
   ``AND2`` of the term and a low-layer AND term of its gate.

   Each spare is the nearest free one of the needed function within 80 um,
   and an ``AO22`` stands in for an ``AND2`` where none is left. A weaker
   kind (``INVx1`` for ``INVx3``) counts 30 um farther, so that a strong
   cell far off does not win over a weak one beside the load. Repeaters
   stand at most 80 um apart along each chain where the spares allow, the
   hops spread evenly between its ends, and a chain from a logic gate
   starts with a repeater beside the gate. A hop takes a ``BUFx4f`` where
   one is free within reach, else a ``BUFx2``, an ``INVx3`` or an
   ``INVx1``, and an inverter beside the loads sets the chain's sense where
   needed. A spare or a register data pin that the router could not reach
   in an earlier round, or whose mapping missed setup there, is left out by
   name, with the reason, in ``eco/metal_avoid.txt``; a register whose data
   pin is left out takes its ``AND2`` in front of an AND term of its data
   gate.
5. **Reconnection.** The spares' inputs are taken off their tie nets and put
   on the term nets, their outputs drive the registers' data inputs, and
   the old data nets feed the spares. No cell is added, removed, moved or
   resized. The nets whose pins changed are the changed nets.
6. **Route.** The changed nets are routed on M2 to M4, the layers that the
   base flow routes on, with every other wire held. In a scratch session
   read from the patched DEF, every other net is made special, with its
   wires as special wires, so that the router cannot move them; the changed
   nets are then routed in one call of the router. Where that call leaves
   violations, a second session, read again from the patched DEF, releases
   the nets with wiring within 3 um of a violation of a changed net: they
   keep their wires, which the router may move on M2 to M4 to make room.
   Clock nets, special nets and nets with wiring above M4 stay held. That
   session routes in up to three calls, each starting from the last one's
   wires, and the stage fails on any violation left. The wiring of the
   changed and the released nets alone is spliced into the patched DEF. A
   changed net is rerouted whole, so a net whose old wiring reaches M5 or
   above cannot change; the mapping fails on such a net, and takes its
   terms from nets that stay on M1 to M4 (the mapping report lists each
   changed net's old layers). No wire is routed on M1: with M1 as a routing
   layer, the sign-off's rule V0.M1.AUX.3 (a ``V0`` as wide as the ``M1``
   across it) failed at two tie nets that the router had wired on M1. M1
   changes only at the landings of the ``V1`` cuts on pins.
7. **Checks.** The stage fails on a router violation, an antenna violation,
   a wire on M5 or above of a changed or released net, a slew, capacitance
   or fanout over its limit on one of them, or a hold miss at FF on extracted
   wires. The layout tool's extraction times the counter's far bits up to
   14 ps short of setup at SS, where the sign-off's own extraction gives
   them 18 ps to spare, so a setup miss of up to 14 ps is left to the
   sign-off to judge. The kit has no antenna rules, so no new wire can
   break one. The splice fails if the scratch session added or removed a
   cell, or if a changed net has other pins there. The run record gives
   the spares used, the new wires and the timing of the changed registers.

The masks of M1 to M4 and the vias V1 to V3 between them may change. The
base layers (every cell in its place, fill too), M5 to M9, the vias V4 and
above, the clock tree, the outline, the ports and the pins stay as in the
change-order revision, and the sign-off configuration of the metal revision
keeps all of them against the change-order revision's final DEF. The metal
netlist is proved equivalent to the resynthesized patched RTL and to the
patched RTL itself; the base and the change-order revision stay proved
against the frozen RTL.

11.3 Checks of the revisions
----------------------------

The change-order revision with spares repeats its own measurements (clock
insertion, idle ratio, scan, reset, bumps, SLVT, utilization), its
equivalence to the frozen RTL and its sign-off, and adds the spare check of
section 11.1. The metal revision takes the same measurements, its own
sign-off, and a record of each ECO round under runs/ with the spares used
(name, function, group), the longest new wire and its layers, the masks
changed, and the timing of the new paths.

The metal revision's copy of the sources is made again whenever a patch or a
frozen source changes (by content), and its bench, synthesis, equivalence and
sign-off all read that one copy through the metal revision's design file.


.. ============================================================================
..  reset_enable.rst                Layout round of the core reset enable fix
.. ============================================================================

====================================================
Dianthus-RSE enable across a core reset, run record
====================================================

1 Change
========

An enable written from 0 to 1 while ``core_rst_n`` was low, or up to about
1.5 ``core_clk`` cycles after its release, never started its function: the
rise detectors of recording and playback were held at 1 by the domain reset,
which still held when the unreset ``CTRL`` synchronizer delivered the new
enable. Commit c8a0851 mends both detectors (interface section 6.2) and adds
the bench's checks, which fail on the old RTL in the ``core_reset`` run at
16 of the 46 write positions (``REC_EN written 6 cycles before the release:
ing_tready still 0 at edge R+203, due by R+5``) and pass on the new one, at
16 and at 8 drives. Coverage stays at 934 of 934 lines and 376 of 376
branches, and the mutants at 27 of 30 and 18 of 20, with the five known
survivors.

The RTL change reaches all three revisions, which share ``rtl/``. Every
revision was therefore laid out again by ``make``: the base from the new
netlist (run b47), the change-order revision from it (run e30) and the metal
revision from that (section 4). All runs used 8 threads.

2 Base, run b47
===============

The mended RTL synthesizes to 78,219 cells (78,258 in release 1.2), 32,428
of them registers. The placement moved throughout, and the first build
stopped at the clock tree stage: one cluster of 16 leaf gates and leaf
buffers spanned 21 by 26 um across the corner of SRAM
``g_queue[0].u_queue.u_buffer.u_ram``, whose clearance put the cluster's
buffer 9 um from the middle of its group, and its far inputs reached
84.0 ps at SS on placement estimates against the inner aim of 80 ps.

::

  clock_tree: slew at register clock pins at most 53.6 ps (aim 60), at tree
  cell inputs 84.0 ps at clkown2_leaf_360 (aim 80)

Commit aabee33 holds clusters to 26 um instead of 30 (plan section 6.2).
The tree then read 77.3 ps at worst, and run b47 routed as set out in the
following table beside release 1.1's run b44, the layout tool's own figures
on its extraction.

============================== ================== ================
Figure                         b44 (release 1.1)  b47
============================== ================== ================
Setup at SS, hold at FF        +27.3, +10.1 ps    +24.9, +10.1 ps
Router and antenna violations  0 and 0            0 and 0
============================== ================== ================

3 Change-order revision, run e30
================================

``make eco`` built run e30 on run b47 with no change of its scripts: the
playback pins on the south edge, the port budgets of the second stepping
and the spare groups. It added 1,789 cells (spares, their ties and the
change order's own), resized 20 and moved 3, against 1,827, 48 and 0 in
run e29. Its routed repair ended at +24.7 ps setup at SS and +10.1 ps hold
at FF on the layout tool's extraction, with no router or antenna violation.

4 Metal revision
================

The mapping of release 1.2 did not fit the new netlist, and the rounds
that decided the method are listed in the following table. Setup is the
layout tool's on its extraction of the routed fix at SS, over the whole
design where given, and over the registers whose data nets changed where
marked (ends).

===== ============================================================ ================ ==========================
Round Mapping                                                      Setup (ps)       Result
===== ============================================================ ================ ==========================
1     release 1.2's mapping                                        n/a              bit 4's data net on M5
2     AND2 of bit 4 in front of an AND term of its data gate       n/a              no ID decode net found
3     ID change on the common active-low read term                 n/a              1 router short, bit 22
4     bit 22's data pin avoided                                    -309.0           INVx1 chains run south
5     chains share a trunk, a region branching off the nearest     -249.9           INVx1 on a 31 fF run
      hop
6     hops take a BUFx4f, then an inverter                         -143.5 (ends)    tapped a join's input
7     no branch off a run's last net                               -46.2 (ends)     inverter for the sense
8     farthest region first, buffers first at every hop,           -43.5            bit 16, and the north-east
      spare ``spare_g25_nand2_0`` avoided                                           cluster at -17 to -29
9     hops of up to 80 um                                          -25.8            bit 16's AND2 on its
                                                                                    count path
10    an AO22 of the start at an OR term of an AOI data gate       +8.2             kept, commit aa56526
===== ============================================================ ================ ==========================

The start's four registers (``u_regs.u_ctrl_sync.q[1]``,
``u_regs.u_apb_live_sync.q``, ``u_playback.enable_seen`` and
``u_playback.active``) stand at about (25, 233) um in run b47, some 100 um
south of their place in release 1.2, where they stood in the north-west by
the counter. The counter's cluster in the north-east, bits 16 to 31 at
x = 127 to 160 um, lies 206 to 240 um from them, and the north band holds
few spare groups (four above y = 320 um). The chains therefore had to share
their spares: in round 4 each region's chain was built from the start on
its own, took the INVx1s left over and ran south around used groups. From
round 5 a region branches off the nearest hop of an earlier chain, from
round 8 the farthest region goes first, and a hop takes a BUFx4f where one
is free. In round 8 the north-east clears still came one stage late, since
each branch took a BUFx2 beside the BUFx4f it left from; hops of up to
80 um (round 9), which a BUFx4f drives in about 55 ps on M2 to M4, removed
that stage. Bit 16 was then alone at -25.8 ps: its data gate is an AOI211
whose reset term reaches M5, so its AND2 stood at the data input, 26 um
off, on the count's own path. Round 10 forces one of the gate's
single-input OR terms to 1 at the start with an AO22 of the chain ends,
which leaves the count's path as it was.

Some rounds between 7 and 8 were not kept: the AND2s of the data inputs
taken before the chains (-40.4 ps over the ends, -171.6 ps over the whole
design at a clear of the north-east cluster), the chain ends inverted so
that ``OR2`` gates join them (a router violation), and one join for each
region with a buffer for each chunk (-77.1 ps over the ends).

Run m2 is the metal revision of round 10 on run e30, built by ``make
metal``. It used 48 spares, listed by kind in the following table (from the
mapping report), and routed 94 changed nets on M1 to M4 with no router or
antenna violation.

============================================ ======= ==========================
Use                                          Spares  Kind
============================================ ======= ==========================
Start, true and inverted terms               2       NOR2x1, AND2x2
Chains                                       11      BUFx4f (10), BUFx2 (1)
Joins of the chain ends                      9       NAND2x1
Clears of the moved reset pins               3       AOI21x1 with an INVx1 for
                                                     the reset's sense, AND2x2
AND2s at data inputs and AND terms           21      AND2x2
OR term of bit 16's AOI211                   1       AO22x1
ID bit 9, AND2 at its gate's AND term        1       AND2x2
============================================ ======= ==========================

The longest new nets, all on M1 to M4 and V1 to V3, are listed in the
following table (from the check stage's wire report). A chain net that
other regions branch off spans more than one hop.

============================== ========= ===== ==========================
Net                            Length    Pins  Layers
============================== ========= ===== ==========================
``metal_nstart_r0_true_hop1``  177.8 um  4     M1 to M4, V1 to V3
``metal_nstart_r0_false_hop0`` 132.6 um  3     M1 to M4, V1 to V3
``metal_nstart_r0_true_hop2``  131.0 um  6     M1 to M4, V1 to V3
``metal_nstart_r2_true_hop0``  112.3 um  6     M1 to M4, V1 to V3
============================== ========= ===== ==========================

The layout tool's extraction gives the routed fix +8.2 ps setup at SS
(``CPL_STRAY`` [15]) and +10.1 ps hold at FF over the whole design. The
routed netlist is equivalent to the patched RTL (``make
metal-equiv-check``), and the change-order netlist is not (``make
metal-change-check``, which must find a difference). The build of run m2 in
the sign-off's build folder gave the same final DEF as the trial build
(``cmp``).

5 Sign-off runs
===============

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the files of commit
aa56526, in the build folder of runs b47 and e30, ran the three sign-offs
one after the other with the lock check, every own measurement and the
views (4 h 29 min). 25 of its 26 steps passed, and the metal sign-off
failed (below). It built
the metal revision on its way, since the mapping of commit aa56526 came in
while the base was being signed off; that build's final DEF is the trial
build's. The sign-off runs are listed in the following table.

===== ============= =========== ======================================================
Run   Configuration Time        Verdict
===== ============= =========== ======================================================
s9    ``rse``       4,415 s     ``SIGNOFF PASS rse: 28 passed``
se10  ``rse_eco``   4,790 s     ``SIGNOFF PASS rse_eco: 29 passed``
sm5   ``rse_metal`` 5,896 s      ``SIGNOFF FAIL rse_metal``: 29 passed, drc failed
===== ============= =========== ======================================================

Lines of the three sign-off logs:

::

  s9    PASS  equiv        6 of 6 items passed, 265 s
  s9    PASS  slack        36 of 36 items passed, 1129 s
  s9    PASS  ir           2 of 2 items passed, 1455 s
  s9    SIGNOFF PASS rse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  se10  PASS  frozen       6 of 6 items passed, 655 s
  se10  PASS  slack        36 of 36 items passed, 1386 s
  se10  SIGNOFF PASS rse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  sm5   PASS  frozen       17 of 17 items passed, 718 s
  sm5   FAIL  drc          3 of 4 items passed, 1456 s
  sm5   PASS  slack        36 of 36 items passed, 1515 s
  sm5   SIGNOFF FAIL rse_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, record

The main figures are set beside release 1.2's in the following table.

============================== =============== =============== ===============
Figure                         Base s8 / s9    Change order    Metal
                                               se9 / se10      sm4 / sm5
============================== =============== =============== ===============
Setup at SS                    +32.5 / +19.0   +13.1 / +12.0   +14.9 / +14.9
Hold at FF                     +7.5 / +7.1     +7.5 / +6.8     +7.5 / +6.8
Port skew at SS                19.4 / 31.1     19.4 / 31.2     19.4 / 31.2
Static drop, VDD and VSS       2.77, 2.89 /    2.77, 2.89 /    2.77, 2.89 /
                               2.71, 2.69 %    2.71, 2.69 %    2.71, 2.69 %
Power at the workload          179.58 /        179.71 /        179.71 /
                               180.52 mW       180.64 mW       180.65 mW
Clock insertion at SS          360.7 / 362.0   360.7 / 362.0   360.7 / 362.0
============================== =============== =============== ===============

Run sm5 failed in its DRC check on one rule, with every other check passed
(frozen 17 of 17, equivalence, the planted fault caught):

::

  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
  the direction perpendicular to the M1 length' at (52.78, 199.93) in rse,
  (48.35, 75.74) in rse; stock blocks have none

The only changed nets with M1 wiring within 0.6 um of the two markers are
the tie nets of spare groups 14 and 11, which the mapping rerouted when it
took spare inputs off them. The metal stage routes its changed nets with M1
as a routing layer (``METAL_LAYERS`` = M1-M4), while the base flow routes
signals from M2 and touches M1 only for pin access, so the next round routes
the changed nets on M2 to M4; only the masks of M1 to M4 may change, so that
stays within the revision's bound. Release 1.2's run m1 routed the same way
and passed, but the deck runs on 175 of the die's 875 windows, so it may
not have met such a spot. The miss stood in ``signoff/pending`` until run
sm6 (section 6).

The port skew, the spread of the port registers' clock arrivals, rose with
the new placement and stays under its limit of 37.0 ps. The lines of ``runs/signoff.csv`` of ``rse`` and ``rse_eco`` are those of
runs s9 and se10 (those of ``rse_metal`` are run sm7's, section 6). The own measurements of every revision passed in the same call: bump
points, SLVT share, utilization, clock insertion, idle power, scan shift of
16 chains, the four-state reset checks, the change-order comparison (1,793
cells added or moved, 1.59%), equivalence, the spare check (71 groups,
farthest register 39.9 um, at least 72 free spares within 80 um) and the
metal revision's own steps. The machine's used memory, sampled every 30 s,
peaked at 36.0 GB of 47 GB.

6 Metal fix routed from M2, run m3
==================================

The next round routed the changed nets on M2 to M4 (``METAL_LAYERS`` =
M2-M4), on the files of commit d3e56b5 and layout e30. Its rounds are
listed in the following table; setup is the layout tool's at SS over the
whole design.

===== ============================================================ ================ ==========================
Round Route and mapping                                            Setup (ps)       Result
===== ============================================================ ================ ==========================
11    M2 to M4, every other wire held, 3 calls                     n/a              4 router violations
12    nets within 3 um of the violations released                  -77.3            chains up to 220 um
13    a branch only where it is one run nearer than the source     -19.0            bit 15's AND2 48 um off
14    bit 15's data pin avoided                                    -2.8             kept, commit d3e56b5
===== ============================================================ ================ ==========================

In round 11 the router left, in each of three calls, a short on M3
between ``metal_nstart_r0_false_hop0`` and ``metal_nstart_r0_true_hop1`` at
(76.68, 235.44) um, at the south-west corner of SRAM ``g_queue[5]``, where
the SRAM's pin wires fill every M3 track of its halo, and end-of-line
violations on M2 at spare group 25 between the chain net from
``spare_g25_buf4_0`` and the tie net at the input of ``spare_g25_buf2_0``
beside it. Without M1 the router has one vertical layer there. Trials that
did not clear the short, and were not kept:

* the halos given no room in the global route: the detailed router's wires
  left the guides, which kept to x = 73.5 um and less, and ran in the halo;
* the free stretches of every halo track filled with blockages in the
  scratch session (4,426 of them): the nets passed through the SRAM's pin
  field, where no stretch was free;
* the router's seed at 1, and each of the two nets routed first (one call
  each);
* ``metal_nstart_r0_false_hop0`` routed alone with every other wire held: a
  cut spacing violation on V3 with a held net at (75.22, 234.94) um;
* blockages over the macros and their halos: 54,204 violations between held
  wires and the blockages;
* ``spare_g25_buf4_0`` avoided: the short stayed, and the inverted chain took
  a ``BUFx2`` there (-74.4 ps after round 12's release);
* ``spare_g24_buf4_0`` avoided as well: the route closed, at -82.0 ps,
  since the chains took ``BUFx2`` hops;
* the chains' nets routed first (``-first_nets``) in round 12: -97.7 ps.

Round 12 releases, in a second session, the 297 nets with wiring within
3 um of the four violations, other than clock nets and nets with wiring
above M4 (794 of those stayed held), and the router moved them to make room:
the route closed in two calls. The chains ran longer than on M1 to M4:
``metal_nstart_r0_true_hop1`` took 220.2 um against 177.8 um in run m2, and
setup fell to -77.3 ps at ``CPL_STRAY`` [0], whose region (one load, at
(63.7, 70.1) um) branched off that net at spare group 24 and ran 60 um back
south-west, for a gain of 5 um over a start at the chain's source. In round
13 a region branches off a hop only where it is at least one run (80 um)
nearer to its loads than the chain's source, so that regions 1 and 2 start
from the source. The worst end was then ``CPL_STRAY`` [15], at -19.0 ps, on
the count's own path: its ``AND2`` stood 48 um off, at the data input.
Round 14 leaves that data pin out (``eco/metal_avoid.txt``), so that the
``AND2`` goes in front of an AND term of the data gate.

Run m3 is the metal revision of round 14 on run e30, built by ``make
metal THREADS=8``. It used 53 spares, listed by kind in the following table
(from the mapping report), and routed 102 changed nets. The route's first
session left 5 violations; the second released 291 nets within 3 um of them
(937 clock nets or nets above M4 stayed held) and closed in one call, with
no router or antenna violation. No changed or released net has a wire on
M1 (a count of the M1 wire segments in the spliced DEF gave 0).

============================================ ======= ==========================
Use                                          Spares  Kind
============================================ ======= ==========================
Start, true and inverted terms               2       NOR2x1, AND2x2
Chains                                       16      BUFx4f (13), BUFx2 (3)
Joins of the chain ends                      9       NAND2x1
Clears of the moved reset pins               3       AOI21x1 with an INVx1 for
                                                     the reset's sense, AND2x2
AND2s at data inputs and AND terms           21      AND2x2
OR term of bit 16's AOI211                   1       AO22x1
ID bit 9, AND2 at its gate's AND term        1       AND2x2
============================================ ======= ==========================

The longest routed nets are listed in the following table (from the check
stage's wire report, whose layers include those of the vias' landings).

============================== ========= ===== ==========================
Net                            Length    Pins  Layers
============================== ========= ===== ==========================
``metal_nstart_r2_true_hop1``  170.9 um  6     M2 to M4, V1 to V3
``metal_nstart_r0_true_hop2``  131.1 um  6     M2 to M4, V1 to V3
``metal_nstart_r2_false_hop1`` 114.3 um  6     M2 to M4, V1 to V3
``metal_nstart_r1_true_hop1``  110.1 um  2     M2 to M4, V1 to V3
============================== ========= ===== ==========================

The layout tool's extraction gives the routed fix -2.8 ps setup at SS
(``CPL_STRAY`` [15], on the chain from the start) and +10.1 ps hold at FF
over the whole design; the stage lets a miss of up to 14 ps through to the
sign-off.

The routed netlist is equivalent to the patched RTL (``make
metal-equiv-check``, 142 s), and the change-order netlist is not (``make
metal-change-check``). A build of the same commit in the sign-off's build
folder at 8 threads gave the same final DEF and GDS of all three
revisions (``sha256sum``).

Two sign-off runs judged layout m3. Run sm6
(``make metal-signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit d3e56b5)
found no marker of rule V0.M1.AUX.3 and failed only on the pending row that
named it::

  sm6   FAIL  drc          3 of 4 items passed, 1174 s
          fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
          rse_metal:drc:rule/V0.M1.AUX.3: remove the row
  sm6   SIGNOFF FAIL rse_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, record

Commit 730095b removed the row, and the same command on that commit (run
sm7, 5,058 s) passed::

  sm7   PASS  frozen       17 of 17 items passed, 732 s
  sm7   PASS  drc          3 of 3 items passed, 1547 s
  sm7   PASS  slack        36 of 36 items passed, 1572 s
  sm7   PASS  ir           2 of 2 items passed, 2222 s
  sm7   PASS  faults       1 of 1 items passed, 174 s
  sm7   SIGNOFF PASS rse_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

Run sm7 gives +11.3 ps setup at SS and +6.8 ps hold, 31.2 ps port skew at
SS, a static drop of 2.71% on VDD and 2.69% on VSS, and 180.65 mW at the
workload; the lines of ``rse_metal`` in ``runs/signoff.csv`` are its. The
revision's own steps passed on run m3 in the same build folder: idle power
5.45% of full load, SLVT share 10.43%, utilization 70.17%, 192 VDD and 192
VSS bump points, 71 spare groups with the farthest register 39.9 um from
one and at least 64 free spares within 80 um (1,651 free), clock insertion
362.0, 289.2 and 252.8 ps at SS, TT and FF, scan shift of 16 chains, the
four-state reset check of the routed netlist, and 15 of 15 hand-off views
(``make views REVISION=metal``). The pictures of run m3 are
``runs/images/routed_m3.png`` and ``runs/images/metal_fix_m3.png``.

7 Release run
=============

The release run is one ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
from a clean clone of commit aabff5f into an empty build folder, beside the
lock folder, so that every sign-off run also compared the lock. It started
at 15:38 and ended after 4 h 23 min, and all 26 of its steps passed: the
three sign-offs, the own measurements of each revision, the change-order
comparison and proofs, the metal revision's build and proofs, and the
views. The synthesis and layout of the base took 5 min.

The base, change-order and metal layouts that it built are those of runs
b47, e30 and m3 byte for byte (final DEF and routed netlist compared by
sha256). The GDS files have the same sizes as those of the earlier builds
and differ in 1,668 bytes each, which were not decoded; the merge writes
time stamps into the file. Their pictures are
therefore those already committed: ``runs/images/routed_b47.png``,
``runs/images/routed_e30.png``, ``runs/images/routed_m3.png`` and
``runs/images/metal_fix_m3.png``.

===== ============= ======== ================================ =====================================
Run   Configuration Commit   Scope                            Verdict
===== ============= ======== ================================ =====================================
s10   ``rse``       aabff5f  whole, ``--release``, 4,657 s    ``SIGNOFF PASS rse: 29 passed``
se11  ``rse_eco``   aabff5f  whole, ``--release``, 4,524 s    ``SIGNOFF PASS rse_eco: 30 passed``
sm8   ``rse_metal`` aabff5f  whole, ``--release``, 4,998 s    ``SIGNOFF PASS rse_metal: 31 passed``
===== ============= ======== ================================ =====================================

Each ``--release`` run is a whole sign-off with the release bars added: the
record check, which held every figure of ``runs/signoff.csv`` within 2%
(rows of runs s9, se10 and sm7), and no open item. The metal revision's
planted fault runs in every whole run; the other two configurations plant
none. Lines of the three sign-off logs:

::

  s10   PASS  lock         2 of 2 items passed, 0 s
  s10   PASS  drc          3 of 3 items passed, 1051 s
  s10   PASS  slack        36 of 36 items passed, 1228 s
  s10   PASS  ir           2 of 2 items passed, 1593 s
  s10   PASS  record       21 of 21 items passed, 0 s
  s10   SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  se11  PASS  lock         1 of 1 items passed, 0 s
  se11  PASS  frozen       6 of 6 items passed, 557 s
  se11  PASS  drc          3 of 3 items passed, 1120 s
  se11  PASS  slack        36 of 36 items passed, 1295 s
  se11  PASS  ir           2 of 2 items passed, 1470 s
  se11  PASS  record       22 of 22 items passed, 0 s
  se11  SIGNOFF PASS rse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  sm8   PASS  lock         1 of 1 items passed, 0 s
  sm8   PASS  frozen       17 of 17 items passed, 612 s
  sm8   PASS  drc          3 of 3 items passed, 1276 s
  sm8   PASS  slack        36 of 36 items passed, 1278 s
  sm8   PASS  ir           2 of 2 items passed, 1583 s
  sm8   PASS  faults       1 of 1 items passed, 191 s
  sm8   PASS  record       22 of 22 items passed, 0 s
  sm8   SIGNOFF PASS rse_metal: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of the three reports equals that of runs s9, se10 and sm7,
apart from the simulator's run time, so the figures of sections 5 and 6
stand: setup +19.0, +12.0 and +11.3 ps at SS, hold +7.1, +6.8 and +6.8 ps
at FF, port skew 31.1, 31.2 and 31.2 ps at SS, static drop 2.71% (VDD) and
2.69% (VSS), and power 180.52, 180.64 and 180.65 mW, for the base, the
change order and the metal revision.

The own steps of the run passed with the figures of the following table.

============================ ========================= ========================= =========================
Step                         Base                      Change order with spares  Metal revision
============================ ========================= ========================= =========================
Clock insertion, SS/TT/FF    362.0, 289.2, 252.8 ps    362.0, 289.2, 252.8 ps    362.0, 289.2, 252.8 ps
Idle power                   5.44%                     5.45%                     5.45%
SLVT share                   10.58%                    10.43% (10.59% without    10.43% (10.59% without
                                                       spares)                   spares)
Utilization, final           69.95%                    70.17%                    70.17%
Bumps                        192 VDD, 192 VSS          192 VDD, 192 VSS          192 VDD, 192 VSS
Scan                         16 chains                 16 chains                 16 chains
Reset                        RTL and routed netlist    routed netlist            routed netlist
Spares                       n/a                       71 groups, 39.9 um, 72    71 groups, 39.9 um, 64,
                                                       within 80 um, 1,704 free  1,651 free
Equivalence                  in sign-off               to the frozen RTL         to the patched RTL;
                                                                                 change-order netlist
                                                                                 not equivalent, as it
                                                                                 must be
Views                        15 of 15                  15 of 15                  15 of 15
============================ ========================= ========================= =========================

The machine's used memory, sampled every 30 s, peaked at 34.8 GB of 47 GB.

8 Not run or not judged
=======================

DRC in the sign-off samples its windows, and the stock markers (144,891
on runs s9 and s10) are not judged. The SRAM views are typical only. The cause of the wider port
skew was not examined.

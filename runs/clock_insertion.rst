==========================================
Clock insertion closure
==========================================

1 Aim
=====

The routed tree of run b8 reached its latest sinks at 391.7 ps at SS against
the limit of 380 ps. The latest sinks are east-strip and column registers
behind nine to twelve tree buffers, and the figure moved by about 25 ps from
one placement to the next. Three trials replaced the top of the tree with a
fixed trunk, built by ``flow/clock_trunk.tcl`` when ``CLOCK_TRUNK`` is 1, and
left the tree builder only the trees below the taps. The aim was a budget of
350 ps at SS, with the trunk balanced by construction.

Each branch gate stays at the clock entry and drives its own trunk. A first
buffer beside the gate drives the wire to the core centre, and the trunk
splits from there down to one tap in each of 4 by 4 regions (60.6 by 84.7 um).
A branch without sinks in a region gets no tap there. The tree builder then
runs with ``-clk_nets`` on the tap nets and on the leaf gates' nets.

2 Trials
========

All three were judged at the tree stage on placement estimates at SS, which
read 19 to 30 ps under the extracted routes in earlier runs. Each started
from the placement of its own commit, as listed in the following table.

===== ============================================= ========== ========== ==========
Trial Trunk                                         Mean sink  Latest     Setup WNS
===== ============================================= ========== ========== ==========
b8    tree builder alone (reference)                332.1 ps   366.8 ps   -29.1 ps
t1    binary H-tree, BUFx16f, taps BUFx12f          378.3 ps   490.0 ps   -51.7 ps
t2    t1 with BUFx24, trunk cells fixed on the      398.4 ps   456.4 ps   -39.3 ps
      row grid, leaf gates split by region
t3    four-way splits (feed, centre, quadrant,      392.1 ps   426.6 ps   -56.9 ps
      tap), leaf gates split by 24 um patches
===== ============================================= ========== ========== ==========

The mean is the tree stage's own mean register arrival at the SRAM tap step,
the latest sink is read from the stage's database on the same estimates, and
the setup figure is after the stage's repair. Run b8 reached 391.7 ps on
extracted routes from its 366.8 ps here.

3 Stage delays
==============

The path to the latest sink of trial t3 is listed in the following table, as
arrival at each cell's output on placement estimates at SS.

=========================================== ============= =========
Cell                                        Place (um)    Arrival
=========================================== ============= =========
Root buffer, BUFx16f                        3.0, 171.2    38.3 ps
Record branch gate, ICGx5                   3.0, 172.0    59.9 ps
Trunk feed, BUFx24                          9.0, 172.0    85.5 ps
Centre, BUFx24                              113.7, 173.9  127.3 ps
Quadrant, BUFx24                            173.9, 258.7  190.0 ps
Tap, BUFx16f                                153.5, 301.1  223.9 ps
Local tree, 4 levels                        up to 334.3   348.4 ps
Leaf gate copy, ICGx1                       162.9, 334.3  372.5 ps
Gate's own tree, 2 levels                               422.0 ps
Register clock pin                                        426.6 ps
=========================================== ============= =========

4 Findings
==========

The trunk costs 164 ps from the branch gate to the tap output, with four
stages of about 30 to 60 ps, because the fanout of each trunk stage is two or
four, where a stage of the tree builder drives ten to twenty. The wires from
the centre to the quadrants (about 145 um each way) cost 63 ps at BUFx24.
Below the taps the tree builder still built three to five levels for a
region of 500 to 700 sinks, with fanouts of three to six in its upper levels,
and it did not balance the leaf gates against the registers beside them, as
it does on a whole clock. Splitting the leaf gates by place removed most of
the gates' own trees but left the register trees as deep as before.

None of the three reached the reference. The placement-estimate mean rose by
46 to 66 ps, and the latest sink stayed 60 to 120 ps above the reference. The
trunk was therefore not kept, ``CLOCK_TRUNK`` stays 0, and the tree builder
builds the whole tree as before. The clock insertion item stays open in the
pending list with the best routed figure. A trunk with fewer and stronger
stages would need local trees of the own as well, with fanouts of 16 to 24
from the tap down, and was not tried.

5 Trials on the tree builder's own tree
=======================================

Four more trials kept the tree builder's whole tree and changed one thing
each, on the placement with the gated scan outputs (run b11, commit of this
record). Each was routed, repaired and extracted, and ``make check-clock``
gave the latest sink at SS, as listed in the following table.

===== =============================================== ========== ========== ==========
Run   Change                                          Latest SS  Mean SS    Sinks over
===== =============================================== ========== ========== ==========
b11   none (reference)                                392.5 ps   346.9 ps   111
b13   leaf gates split by 24 um squares (1,396        394.8 ps   336.4 ps   728
      copies)
b14   b13 with sink clusters of 24 and 40 um          407.7 ps   352.1 ps   891
b15   b13 without the rebalancing pass after the      397.0 ps   333.8 ps   352
      leaf edits
b16   b13 with each tree buffer moved to the middle   440.7 ps   362.1 ps   6,480
      of its loads, and off the macros sideways
===== =============================================== ========== ========== ==========

Splitting the gates removed the reference's latest path (a gate in the
ingest channels whose own tree jumped 150 um through a BUFx4f) and took 10 ps
off the mean, but the next latest path was a detour of the builder's own
tree: a branch point on an SRAM was moved 50 um down into the strip below the
accumulator row, and the leaf buffers below it went back up. Larger sink
clusters and moving the buffers to their loads made the tree deeper or its
input wires longer. Without the rebalancing pass the tail was no shorter.

The latest sink moved between 390 and 415 ps over the later runs of this
record, with no change to the tree settings, as the grid changes of the
static drop work moved the placement (runs/static_drop.rst). The clock
insertion item therefore stays open with its best figure, its cause (the
tree builder's detours around the macro array, and the placement noise of
about 25 ps) and the attempts above.

6 Final layout
==============

The latest sink of run b26, the layout of sign-off run s3, is
``u_egress.g_port[1].group_data[0][200]`` at 394.4 ps at SS on extracted
routes (309.6 ps at TT, 267.4 ps at FF, 637 sinks over 380 ps at SS). Its
path is listed in the following table, as arrival at each cell's output.

=========================================== ============= =========
Cell                                        Place (um)    Arrival
=========================================== ============= =========
Root buffer, BUFx16f                        3.2, 171.2    38.3 ps
Record branch gate, ICGx5                   3.0, 172.0    63.4 ps
Tree level 0, BUFx12f                       12.2, 207.6   89.3 ps
Tree level 2, BUFx6f                        98.1, 233.3   134.3 ps
Tree level 3, BUFx12f                       133.6, 233.6  162.6 ps
Tree level 4, BUFx6f                        77.1, 233.3   189.7 ps
Tree level 5, BUFx12f                       79.6, 233.6   208.4 ps
Tree level 6, BUFx6f                        76.5, 283.0   249.4 ps
Tree level 7, BUFx8                         49.6, 233.3   301.9 ps
Leaf buffer, BUFx16f                        76.5, 233.6   335.8 ps
Second leaf buffer, BUFx12f                 79.3, 283.5   384.5 ps
Register clock pin                                        394.4 ps
=========================================== ============= =========

The path runs east 95 um and back west 56 um at levels 2 to 4, and up and
down between the gap at y = 233 um and the macro row above it three times
below level 5, so about 80 ps of it is detour rather than distance.

7 Own tree
==========

Release 1.1 replaces the tree builder's tree with the project's own, built
by ``flow/clock_own.tcl`` and described in plan section 6.2: leaf gates
copied by place, leaf buffers over the ungated registers, clusters and taps
of up to 16 loads, and a trunk cut top down by place, with each node on the
way from its parent to its part, a driver of its own for each far child and
repeaters on long wires. Delay pads even out the taps. Every trial below was
routed from the placement of commit 564ea10, which all of them share, and
the latest register clock pin was read by ``make check-clock`` on extracted
routes. Setup and hold are the flow's own, after the routed repair, at SS
and FF; a dash marks a figure that was not recorded.

===== ================================================== ======== ======= ======= ========= =======
Run   Change                                             SS (ps)  TT (ps) FF (ps) WNS (ps)  Hold
===== ================================================== ======== ======= ======= ========= =======
b28   levels by bisection, trunk nodes at the middle of  411.3    333.4   \-      \-        \-
      their parts, a feed buffer beside the gate
b29   nodes nearest their parent, half way to the        386.3    302.5   265.9   \-        \-
      middle; repeaters every 110 um; pads
b30   b29 with up to six taps a node and the trunk kept  417.0    325.0   286.2   \-        \-
      on M6 and M7
b31   clusters (BUFx24) and taps of 16 within 40 um, up  375.2    298.7   259.8   \-        \-
      to eight taps a node
b32   b31, a driver of its own for a child beyond 30 um  365.1    292.4   256.6   \-        \-
b33   b32 without the branch delay buffers               364.0    292.6   257.6   +6.7      +10.1
b34   pads only where half a pad short                   365.6    294.1   259.0   +18.0     +10.0
b35   own drivers beyond 60 um, up to six taps a node    360.6    285.2   249.2   +9.7      +10.0
b36   b35 without the layer range of the trunk           355.2    281.0   245.4   +13.2     +10.0
b37   b36 with ten balance rounds                        359.0    281.3   245.8   +4.8      +10.2
b38   b37, 3 um from SRAM sides, 1 um between cells      357.8    285.0   249.5   -104.3    +10.1
b39   b38 with a root buffer at apb_clk, slew check      359.0    286.6   250.9   -110.5    +10.1
b40   b39 with scan_mode free at global route            358.5    286.0   250.4   +28.4     +10.1
b41   b40, 6 um from SRAM sides                          365.7    284.7   249.0   +14.2     +10.0
b42   b41 with a pad tolerance of 30 ps                  367.5    288.2   250.7   +29.5     +10.0
b43   b41 with the pads placed after the wide rule       360.7    285.3   249.8   +27.3     +10.1
===== ================================================== ======== ======= ======= ========= =======

Run b43 is the configuration of commits 8e12e89 and 108f211, and the
release run of release 1.1 rebuilt it byte for byte (run b44). Partial sign-off
runs were made on three of the trials, with ``signoff run --only`` into
folders of their own, as listed in the following table. A fourth, on b34,
was stopped and not used, because its build folder was rebuilt beneath it.

===== ====== ==================================================================
Run   Layout Result
===== ====== ==================================================================
s5a   b34    slack 36 of 36 (setup +25.1 ps, hold +7.0 ps), electrical 13 of 13,
             power 4 of 4 (180.6 mW), clocks 16 of 16 (port skew 27.8 ps,
             clock slew 28.9 ps); ir failed, VDD 4.53% and VSS 3.95%
s5b   b38    ir failed, VDD 3.08% at a tap beside an SRAM, VSS passed
s5c   b41    ir passed, VDD 2.80% and VSS 2.81%
===== ====== ==================================================================

7.1 Findings
------------

The first form (b28) had the tree's depth down to the registers, but its
trunk nodes stood at the middle of their parts' boxes. A node's box often
centred on an SRAM, so the node moved to the next gap or channel, and the
latest path ran out and back: 267 um of wire for 93 um of distance in one
case. Placing each node at the point of its part nearest its parent (b29)
made every path run one way from the gate, and took 25 ps off.

Legalization moved new tree cells up to 37 um out of full channels. Every
tree cell is now fixed on a free site when it is made, and the logic is
legalized around it (from b29 on). Padded taps came out 7 to 17 ps after the
latest unpadded one until the pads were fixed cells too and were placed
after the wide rule, which the estimates take into account (b43).

A star of four edges of 55 to 85 um from one trunk node took 55 ps on
extracted routes, where a line of 86 um took 38 ps, so each far child has a
driver of its own (b32). Keeping the trunk nets on M6 and M7 made them 5 ps
later than leaving them on M5 to M7 (b35 against b36). The branch delay
buffers of the builder's flow delayed the whole always-on branch, far taps
included (b32), and are not used with the own tree.

With scan_mode held at 0 at global route, the scan output paths were first
timed in the routed repair, which left one 110 ps short behind a chain of
the smallest inverters (b38, b39). Global route now leaves scan_mode free as
the routed repair does (b40).

The static drop failed in run s5a at tree cells lined up against the SRAMs'
sides in channel A, where a node stood beside its drivers and a tap beside
its cluster (VDD 4.53% at 52.4 um, against 2.76% in release 1.0). Keeping the
cells 3 um from the SRAMs' sides and 1 um apart brought VDD to 3.08% (s5b),
and 6 um from the sides to 2.80% (s5c), at a cost of about 7 ps of insertion.
A gap of 2 um between tree cells broke the stage's slew aim for the inner
nets (88.1 ps against 80 ps at a leaf buffer's input) and was not routed.

The drop report lines of the two failing runs and of the release run (s6)
were as follows.

::

  s5a  fail drop/VDD: 4.5254 % (at most 3), 28.5 mV at clkown2_cluster_5 (52.38, 123.93)
  s5a  fail drop/VSS: 3.9546 % (at most 3), 24.9 mV at clkown2_t15 (52.38, 297)
  s5b  fail drop/VDD: 3.0824 % (at most 3), 19.4 mV at clkown2_t034_tap (54.27, 189.81)
  s6   PASS  ir  2 of 2 items passed (VDD 2.77%, VSS 2.89%)

``scripts/drop_map.py`` draws both rails of run s5a in
runs/images/drop_s5a.png and of run s6 in runs/images/drop_s6.png, VDD on
the left, dark blue at no drop, red at 3% and white above it. In s5a the
white marks line the west side of channel A, beside the SRAMs; in s6 no pin
is over 3%.

Before routing, about 25 forms were judged at the tree stage on placement
estimates: fanouts of 8 to 16 for clusters and taps, 4 to 8 children a node,
far-child distances of 30 to 80 um and spans of 30 to 60 um. Those estimates
came within 5 ps of extraction once the trunk was free of out-and-back wires
(b29: 381.1 ps estimated against 382.2 ps extracted on its latest unpadded
path; b43: 363.0 ps against 360.7 ps).

Two more runs moved the placement slightly, to see how far the own tree's
insertion moves with it, as the builder's moved by about 25 ps. They changed
only the placement density, 0.61 (run b45) and 0.59 (run b46) against 0.60,
and were not kept. The latest register clock pin at SS is set beside run
b43's in the following table.

===== ================ ======== ======= ======= =========
Run   Place density    SS (ps)  TT (ps) FF (ps) WNS (ps)
===== ================ ======== ======= ======= =========
b43   0.60             360.7    285.3   249.8   +27.3
b45   0.61             373.9    297.7   259.3   +23.0
b46   0.59             367.5    292.7   256.9   +17.1
===== ================ ======== ======= ======= =========

The three placements spread the insertion over 13.2 ps at SS, and all three
stay under 380 ps, the latest by 6.1 ps. The margin against other
placements is therefore smaller than run b43 shows.

7.2 Latest paths
----------------

The latest path of run b43 is listed in the following table, as arrival at
each cell's output on extracted routes at SS. Plan section 6.2 sets it
against the stage budgets.

=========================================== ============= =========
Cell                                        Place (um)    Arrival
=========================================== ============= =========
Root buffer, BUFx16f                        3.2, 171.2    38.3 ps
Record branch gate, ICGx5                   3.0, 172.0    69.4 ps
Driver of the first node, BUFx24            63.1, 186.6   116.9 ps
Repeater, BUFx24                            133.4, 182.5  151.9 ps
Node, BUFx24                                156.0, 236.8  194.6 ps
Node, BUFx24                                156.0, 288.6  237.1 ps
Tap, BUFx24                                 156.0, 317.8  279.1 ps
Cluster, BUFx24                             156.6, 328.9  327.4 ps
Leaf gate, ICGx4                            156.4, 321.3  360.3 ps
Register clock pin                                        360.7 ps
=========================================== ============= =========

The latest paths of the other routed trials are listed in the following
table, by the arrival at the output of each stage, from the branch gate to
the leaf gate. Where the latest sink sat behind delay pads, the latest path
without pads is given, with the padded figure after it. The paths of runs
b34, b35 and b37 to b40 were not kept.

========= ========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====================
Run       Branch    Gate  1     2     3     4     5     Tap   Clus. Leaf  Latest (padded)
========= ========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====================
b28       playback  59.1  83.0  136.3 237.6 277.4 \-    319.8 373.5 409.2 411.3
b29       playback  66.5  106.1 166.2 206.7 254.7 288.2 323.3 353.0 380.9 382.2 (386.3)
b30       record    67.2  112.4 158.8 199.5 260.5 \-    309.4 355.8 386.4 386.8 (417.0)
b31       playback  66.2  107.9 162.8 208.4 255.5 \-    296.4 337.4 373.3 375.2
b32       always-on 101.6 154.3 229.0 267.0 \-    \-    302.6 332.9 363.5 365.1
b33       playback  70.0  114.3 153.8 210.4 244.4 \-    285.3 326.5 362.4 364.0
b36       playback  69.9  114.0 152.0 196.8 236.0 \-    273.4 314.6 350.6 352.2 (355.2)
b41       record    69.0  114.7 148.7 190.6 233.0 \-    275.1 322.7 355.8 356.1 (365.7)
========= ========= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====================

Figures are in ps. In run b32 the always-on gate's figure is after its two
branch delay buffers. The trunk of b28 had a feed buffer beside the gate
(column 1).

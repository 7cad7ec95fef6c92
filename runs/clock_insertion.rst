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

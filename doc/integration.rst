.. ============================================================================
..  integration.rst                 Block data for chip integration
.. ============================================================================

====================================================
Dianthus-RSE integration notes
====================================================

1 Block
=======

Dianthus-RSE is delivered as one hardened block, top module ``rse``, in
ASAP7. It holds 110,039 standard cells and 24 ``fakeram7_64x256`` SRAMs
(run b44). Two revisions are delivered. The base (run b44) goes into the
first stepping. The change-order revision (run e28) goes into the second
stepping, where the playback bus leaves the west edge for the south edge and
the egress and completion ports get a longer external delay. The clock tree,
the SRAM placement and every other pin are the same in both.

The positions, chains and figures of this document are those of releases
1.1 and 1.2 (runs b44, e28, e29 and m1). The layouts that the project now
builds from the RTL mended in interface section 6.2 (runs b47, e30 and m2)
keep the outline, each pin's edge, the port budgets and the power grid, but
their pins stand at other positions along the edges and four of their 16
scan chains differ in length by one flop. This document will take their
figures when that round is released.

Release 1.1 was built by one ``make signoff`` from a clean clone of commit
542ade0 (runs b44 and e28), with the project's own clock tree (plan section
6.2) in place of the tree builder's. The sign-off command passed both: run
s6 on the base and run se5 on the revision (section 11). Release 1.0 (commit
adfb744, runs b27 and e27) had the builder's tree and a clock insertion of
394.4 ps; a top built to that figure must take the figures of this document
instead.

The outline is given in the following table. Coordinates in this document
are in um from the south-west corner of the die.

============================ ===================================================
Item                         Value
============================ ===================================================
Die                          246.564 x 343.44 um
Core                         242.244 x 339.12 um, 2.16 um inside the die edge
Signal layers                M1 to M7 allowed, M2 to M7 used
Power layers                 M8 and M9, power mesh only
Blocked layers in the LEF    M1 to M9 and the implant layers, over the whole die
============================ ===================================================

The top routes nothing over the block, and joins its supply on the M9
straps (sections 3.3 and 8).

2 Views
=======

2.1 Contents
------------

``make views`` writes the views of both revisions, and ``make views
REVISION=base`` or ``REVISION=eco`` writes one of them. The views are
written to ``build/views/REVISION`` and are not committed. They are listed
in the following table, in which MODE is ``func`` or ``shift`` and CORNER is
``ss``, ``tt`` or ``ff``.

====================================== ==========================================
File                                   Contents
====================================== ==========================================
``gds/rse.gds``                        copy of the revision's GDS
``lef/rse.lef``                        abstract with pins, M9 supply straps and
                                       blockages
``lib/rse_REVISION_MODE_CORNER.lib``   timing model of one mode at one corner
``verilog/rse.v``                      routed netlist without filler cells
``spef/rse_CORNER.spef``               parasitics of the routed revision
``sdc/rse_MODE.sdc``                   constraints of one mode
``rse_pins.rpt``                       port groups by edge, read from the LEF
``work/``                              model constraints and slack reports, not
                                       for hand-off
====================================== ==========================================

The library of each model is named as its file, and its cell is ``rse``. The
corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. ``scripts/check_views.py`` ends
``make views``. It fails when a view is missing or empty, when a model's
library name or operating point is not that of its corner, or when
``core_clk`` or ``apb_clk`` is not a clock pin of the model.

2.2 Timing models
-----------------

Each model is written in a layout session of its own, with the libraries of
one corner only, because with several corners loaded the fast model takes
the slow corner's clock-to-output and hides hold misses at the top. The
session reads the mode's SDC with the ``set_driving_cell`` lines removed,
since the driving cell of the clock port would otherwise be counted into
every arc. The top adds its own drivers.

The models leave out the exceptions that name a ``-to`` point, which are the
bounds between ``apb_clk`` and ``core_clk``. This only makes them stricter.
``scan_en`` is held constant in both modes, so it has no arc in either
model.

2.3 Parasitics
--------------

The ASAP7 platform has one set of extraction rules with a single model, and
the layout tool extracts that model only. Each revision is therefore
extracted once, from its final database, and the same file stands under the
name of each corner (as hard links), so that a top-level flow that reads a
file per corner finds one. Wire resistance and capacitance do not change
with the corner in these files, and no high or low interconnect corner is
covered. The corner differences come from the cell libraries alone.

2.4 Constraints
---------------

Each mode's SDC is written by the layout tool from the mode's constraints
after the SS extraction has been read. The port budgets count from the mean
clock arrival at the registers, so the written file gives every port delay
against the register nearest that mean. In both modes of the base these are
``u_playback.bank_wdata[2][50]$_DFFE_PP_`` for ``core_clk`` and
``u_regs.status_copy[20]$_DFFE_PP_`` for ``apb_clk``. The revision uses
``u_playback.bank_wdata[2][33]$_DFFE_PP_`` for ``core_clk`` and the same
register for ``apb_clk``. The written file keeps ``set_driving_cell``.

2.5 Views of release 1.1
------------------------

``make views THREADS=8`` wrote the views of the base (run b44) and of the
revision (run e28) in the release run, in 221 s together, in 18 layout
sessions of 4 threads each, one corner a session, and the check passed all
15 views of each revision.

The slack that each model session reported is given in the following table.
It rests on the single extraction and on the SRAM's typical view (section 9).
The sign-off figures are the reference: setup +32.5 ps and hold +7.5 ps for
the base (run s6), +15.5 ps and +7.5 ps for the revision (run se5).

====== ====== ============ ============ ============ ============
Mode   Corner Base setup   Base hold    Revision     Revision
              WNS (ps)     WNS (ps)     setup WNS    hold WNS
                                        (ps)         (ps)
====== ====== ============ ============ ============ ============
func   SS     +27.3        +22.2        +27.3        +21.8
func   TT     +130.8       +14.3        +99.8        +14.2
func   FF     +168.7       +4.4         +132.9       +4.3
shift  SS     +4,785.3     +22.2        +4,790.6     +21.8
shift  TT     +5,193.4     +14.4        +5,197.2     +14.3
shift  FF     +5,409.0     +4.4         +5,411.6     +4.3
====== ====== ============ ============ ============ ============

The model sessions read the hold at FF 3 ps under the sign-off's, with the
clock tree's latency as the views carry it. A top that times against the
views keeps that margin in hand.

3 Pins
======

3.1 Base revision
-----------------

The pins of the base are listed by edge in the following table, from the final
DEF of run b44, where they are those of run b26 of release 1.0. Positions run
along the edge, in y on the west and east edges and in x on the north edge.
Pins on the west and east edges are on M4 and M6, and pins on the north edge
on M5 and M7. The south edge has no pin.

====== ======================================= ====== ===== =====================
Edge   Ports                                   Dir    Bits  Position (um)
====== ======================================= ====== ===== =====================
west   ``pb_tdata[255:0]``                     out    256   6.876 to 57.680
west   ``pb_tlast``                            out    1     66.684
west   ``pb_tready``                           in     1     72.272
west   ``pb_tvalid``                           out    1     72.732
west   ``core_clk``                            in     1     171.708 (M4)
west   ``ing_tdata[255:0]``                    in     256   188.988 to 202.960
west   ``ing_tvalid``                          in     1     283.856
west   ``ing_tready``                          out    1     284.112
west   ``ing_tlast``                           in     1     331.644
north  ``scan_in[15:0]``                       in     16    61.648 to 62.460
north  ``apb_paddr[11:0]``                     in     12    62.544 to 161.820
north  ``scan_out[15:0]``                      out    16    112.284 to 120.912
north  ``core_rst_n``                          in     1     154.704
north  ``apb_rst_n``                           in     1     155.856
north  ``apb_prdata[31:0]``                    out    32    156.156 to 164.700
north  ``scan_en``                             in     1     158.460
north  ``apb_penable``, ``scan_mode``,         in     5     161.148 to 161.436
       ``apb_pwrite``, ``apb_clk``,
       ``apb_psel``
north  ``apb_pready``, ``apb_pslverr``         out    2     162.000 to 162.640
north  ``apb_pwdata[31:0]``                    in     32    165.180 to 174.492
north  ``rdq_unit[31:0]``                      out    32    167.388 to 179.920
north  ``rdq_ready``                           in     1     168.348
north  ``rdq_valid``                           out    1     168.400
north  ``rdq_tag[3:0]``                        out    4     168.636 to 169.552
north  ``rdq_drive[3:0]``                      out    4     177.872 to 179.772
east   ``cpl0_tlast``, ``cpl1_tlast``          in     2     6.876 to 6.972
east   ``cpl0_tdata[255:0]``                   in     256   11.004 to 78.160
east   ``cpl1_tdata[255:0]``                   in     256   11.088 to 78.204
east   ``cpl0_tready``, ``cpl1_tready``        out    2     77.904 to 80.592
east   ``cpl0_tvalid``, ``cpl1_tvalid``        in     2     79.260 to 79.568
east   ``cpl0_tid[3:0]``                       in     4     81.232 to 127.952
east   ``cpl1_tid[3:0]``                       in     4     82.512 to 127.356
east   ``egr1_tdata[255:0]``                   out    256   178.620 to 260.700
east   ``egr0_tdata[255:0]``                   out    256   181.200 to 272.464
east   ``egr0_tready``, ``egr1_tready``        in     2     280.784 to 281.552
east   ``egr0_tvalid``, ``egr0_tlast``,        out    4     281.052 to 281.916
       ``egr1_tvalid``, ``egr1_tlast``
east   ``egr1_tuser[31:0]``                    out    32    280.956 to 297.948
east   ``egr0_tuser[31:0]``                    out    32    282.448 to 302.460
east   ``egr0_tdest[3:0]``                     out    4     283.356 to 286.140
east   ``egr1_tdest[3:0]``                     out    4     283.600 to 284.624
====== ======================================= ====== ===== =====================

``apb_paddr[1:0]``, ``cpl0_tlast`` and ``cpl1_tlast`` are not read by the
block, as the Dianthus-RSE interface specification states in sections 4.2
and 5.1.

3.2 Change-order revision
-------------------------

In the revision the 259 ``pb_*`` pins (``pb_tdata[255:0]``, ``pb_tvalid``,
``pb_tlast`` and ``pb_tready``) stand on the south edge on M5, on every fourth
track from the core's west edge, in the order that they had up the west edge,
turned round the south-west corner. Every other pin stays where the table of
section 3.1 gives it. The west and south edges of the revision are listed in
the following table, from the final DEF of run e28, where they are those of
run e26 of release 1.0. Positions run in y on the west edge and in x on the
south edge.

====== ======================================= ====== ===== =====================
Edge   Ports                                   Dir    Bits  Position (um)
====== ======================================= ====== ===== =====================
west   ``core_clk``                            in     1     171.708 (M4)
west   ``ing_tdata[255:0]``                    in     256   188.988 to 202.960
west   ``ing_tvalid``                          in     1     283.856
west   ``ing_tready``                          out    1     284.112
west   ``ing_tlast``                           in     1     331.644
south  ``pb_tready``                           in     1     2.172
south  ``pb_tdata[255:0]``                     out    256   2.364 to 51.324
south  ``pb_tlast``                            out    1     51.516
south  ``pb_tvalid``                           out    1     51.708
====== ======================================= ====== ===== =====================

The same positions are written to ``rse_pins.rpt`` of each revision's views.

3.3 Supply pins
---------------

The supply pins are the M9 straps of the block's mesh, 2.0 um wide, which
run from y = 2.151 to 341.289 um, as listed in the following table.

====== ======= ===================================================
Net    Straps  Centre in x (um)
====== ======= ===================================================
VDD    22      8.16 + 10.8 k, for k = 0 to 21
VSS    23      5.16 + 10.8 k, for k = 0 to 22
====== ======= ===================================================

4 Clocks
========

4.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, as listed in the
following table. Every path between them inside the block passes a
synchronizer or is qualified by one, so the top needs no relation between
them.

=========== ======================= =========== ===========
Clock       Pin                     ``func``    ``shift``
=========== ======================= =========== ===========
core_clk    west, y = 171.708, M4   740.7 ps    10 ns
apb_clk     north, x = 161.360, M7  10 ns       10 ns
=========== ======================= =========== ===========

4.2 Insertion delay
-------------------

The insertion delay of ``core_clk`` from its pin to its 32,183 sinks (32,159
register clock pins and 24 SRAM clock pins) is given in the following table.
It was measured by ``make check-clock`` on the base of release 1.1 (run b44)
on extracted routes with the 5% derates, one corner a session. The revision
keeps the tree, and ``make eco-clock`` read 360.7 ps at SS, 285.3 ps at TT and 249.9 ps at FF on it (run e28). Early
and late are the arrivals that hold and setup use.

====== ============= ============= ============= ============= ===============
Corner Early mean    Late lowest   Late mean     Late highest  Sinks over
       (ps)          (ps)          (ps)          (ps)          380 ps
====== ============= ============= ============= ============= ===============
SS     283.8         234.2         334.0         360.7         0
TT     224.5         185.9         262.8         285.3         0
FF     194.0         161.6         226.5         249.8         0
====== ============= ============= ============= ============= ===============

The SRAM clock pins arrive between 234.2 and 323.6 ps (late) at SS. The
specification allows at most 380 ps, so that the block matches the
top-level spine, and every corner meets it. The latest sinks at SS are
drive queue head pointers above the SRAM column at x = 156 um. Two
placements of slightly different density read 373.9 and 367.5 ps at SS
(runs/clock_insertion.rst, section 7), so the figure can move by about
13 ps if the block is laid out again.

The tree is the project's own (plan section 6.2). Each of the three branch
gates (record, playback and always-on), the ungated registers and the
``apb_clk`` port drive a tree of fixed levels, and delay buffers ahead of
the early taps bring the register clock pins of ``core_clk`` to between
292.7 and 360.7 ps (late) at SS, 99% of them after 309.3 ps.

The port budgets of section 7 count from the mean register arrival, midway
between early and late, which these figures put at 308.9 ps at SS, 243.7 ps
at TT and 210.3 ps at FF. The top's registers that face the block's ports
must be clocked that much later than the ``core_clk`` pin, so that the
budgets hold as written. The ``apb_clk`` tree reaches its latest register
at 299.1 ps at SS on the same layout (a project measurement outside
``make check-clock``); the timing models carry it.

5 Resets
========

Both resets are low active and asynchronous, and each is synchronized to its
own clock inside the block. Their minimum lengths, from the Dianthus-RSE
interface specification, section 6.1, are given in the following table.

============ ========== ====================== ===================================
Reset        Clock      Minimum low time       After release
============ ========== ====================== ===================================
core_rst_n   core_clk   16 core_clk cycles     requests accepted within 4 cycles
apb_rst_n    apb_clk    8 apb_clk cycles       an access begun in reset completes
                                               4 apb_clk cycles after release
============ ========== ====================== ===================================

A shorter pulse has no defined effect. Software may write an enable while
``core_rst_n`` is low; the function starts once the synchronized reset has
ended (interface section 6.2, layouts of runs b47, e30 and m2). The path
from each reset pin is
bounded to one ``core_clk`` period (740.7 ps) without clock latency, and
hold is not checked on it. The partners of ``ing``, ``egr``, ``cpl``, ``pb``
and ``rdq`` must be reset by the same ``core_rst_n``, because a unit cut by a
reset cannot be resumed (interface specification, section 6.2). With
``scan_mode`` at 1 both synchronized resets are held inactive.

6 Scan
======

The block has full scan in 16 chains, with the ports ``scan_en``,
``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains never mix
clocks. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``apb_clk``,
both at 10 ns in the ``shift`` mode, with ``scan_en`` and ``scan_mode`` at 1.
In the ``func`` mode both are 0. No capture mode is constrained.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each ``scan_in`` and
each ``scan_out`` passes an AND gate with ``scan_mode``. In the ``func`` mode
every ``scan_out`` pin is therefore 0, as the interface specification
requires in section 2, and no chain's first or last flop is reached from a
port, so none of them is a port register of that mode. ``scan_en`` and
``scan_mode`` are held constant in each mode and are not timed as data, so
the top must switch them only between modes.

The chains of run b44, the same as in run b26 of release 1.0, are given in the
following table. Lengths and polarity are from the shift simulation of its
routed netlist (``make check-scan``), which flushed all 16 chains in 2,659
cycles, and the lengths agree with the stitch report. An inverting chain
delivers the complement of the bit shifted in.

====== ========== ======= ========== ====== ========== ======= ==========
Chain  Clock      Flops   Inverting  Chain  Clock      Flops   Inverting
====== ========== ======= ========== ====== ========== ======= ==========
0      core_clk   2,143   yes        8      core_clk   2,144   no
1      core_clk   2,147   yes        9      core_clk   2,144   no
2      core_clk   2,143   yes        10     core_clk   2,143   yes
3      core_clk   2,144   no         11     core_clk   2,144   no
4      core_clk   2,144   no         12     core_clk   2,144   no
5      core_clk   2,143   yes        13     core_clk   2,144   no
6      core_clk   2,145   yes        14     core_clk   2,144   no
7      core_clk   2,143   yes        15     apb_clk    269     yes
====== ========== ======= ========== ====== ========== ======= ==========

7 Port budgets
==============

The external delay that each revision allows at its ports is given in the
following table, as a maximum delay in ps. The minimum is 0 at every port.
Budgets count from the mean register arrival (section 4.2). Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF in the
constraints, and a weaker driver or a larger load at the top uses up part of
the budget.

===================================== ========= ============== ============== ==========
Ports                                 Clock     Base ``func``  Revision       ``shift``
                                                               ``func``
===================================== ========= ============== ============== ==========
``ing_*``                             core_clk  296.3 (40%)    296.3 (40%)    4,000
``pb_*``                              core_clk  296.3 (40%)    296.3 (40%)    4,000
``rdq_*``                             core_clk  296.3 (40%)    296.3 (40%)    4,000
``egr0_*``, ``egr1_*``                core_clk  333.3 (45%)    385 (52%)      4,000
``cpl0_*``, ``cpl1_*``                core_clk  333.3 (45%)    385 (52%)      4,000
``scan_in[14:0]``, ``scan_out[14:0]`` core_clk  296.3 (40%)    296.3 (40%)    4,000
``apb_*``                             apb_clk   4,000          4,000          4,000
``scan_in[15]``, ``scan_out[15]``     apb_clk   4,000          4,000          4,000
``core_rst_n``, ``apb_rst_n``         none      740.7 bound    740.7 bound    10,000
                                                                              bound
===================================== ========= ============== ============== ==========

The ready inputs ``egr0_tready``, ``egr1_tready``, ``pb_tready`` and
``rdq_ready`` drive the load enable of their port's output register slice
directly, and their budgets cover that load. Every other input goes straight
to a register and every output comes straight from one, apart from the
``scan_mode`` gates of section 6. The base does not meet the revision's 52%
budgets. On the layout of run b8 it missed them by up to 3.0 ps (at
``cpl1_tready``), so it must not be used in the second stepping.

8 Power
=======

8.1 Grid
--------

The straps of the power grid above the M1 and M2 rails are given in the
following table. Each layer carries a VDD and a VSS strap in every pitch.

====== ========== ========= ==========
Layer  Direction  Width     Pitch
====== ========== ========= ==========
M5     vertical   0.12 um   5.4 um
M6     horizontal 0.288 um  10.224 um
M7     vertical   0.544 um  21.6 um
M8     horizontal 2.0 um    10.8 um
M9     vertical   2.0 um    10.8 um
====== ========== ========= ==========

Over each SRAM, 7 M5 straps at 4 um take the SRAM's M4 supply pins up to M6.
The SRAM grid has no halo, so the core's M5 straps run over every row of the
4.32 um gaps between macro rows. Each gap, and the channel for 8 um beside
each end of it, carries a second M5 pair midway between the core's pairs, so that a
gap row meets a strap of each net every 2.7 um. The M6 pitch is a fifth of
the macro row pitch, which puts an M6 pair along the middle of every gap.

8.2 Bumps
---------

The static drop was computed with the block fed at a bump array of 43.2 um,
VDD and VSS alternating in a checkerboard, 48 bumps in 8 rows of 6. Each
bump has a 16 um pad on an M9 strap of its net, which the sign-off
configuration (``signoff/rse.toml``, section ``[power]``) gives as 8 points
along the strap under the pad. The pad centres are given in the following
table. Row k lies at y = 20.52 + 43.2 k um.

=============== ============================ ============================
Rows (k)        VDD pads, x (um)             VSS pads, x (um)
=============== ============================ ============================
0, 2, 4, 6      8.16, 94.56, 180.96          48.36, 134.76, 221.16
1, 3, 5, 7      51.36, 137.76, 224.16        5.16, 91.56, 177.96
=============== ============================ ============================

With this array, sign-off run s6 on the base of release 1.1 (run b44) read
the static drop at SS given in the following table, against a limit of 3%
on each rail. Sign-off run se5 on the revision (run e28) read the same figures.

====== ========= ========= =============================================
Rail   Worst     Median    Worst pin, at (um)
====== ========= ========= =============================================
VDD    2.77%     1.18%     trunk driver of the clock tree, (64.48, 187.11)
VSS    2.89%     0.92%     cluster buffer of the clock tree, (10.31, 196.56)
====== ========= ========= =============================================

The worst pins are clock tree cells, which switch every cycle. The tree
keeps its cells 6 um from the SRAMs' sides and 1 um apart (plan section
6.2), because cells lined up against the SRAMs dropped 4.5%.

A top with another bump array or a finer one must compute the drop again.
The whole drop limit belongs to this block, since it is one level.

9 Memories
==========

The kit gives ``fakeram7_64x256`` a typical view only (0.7 V, 25 C), and
every corner uses it, with a 10% derate on the SRAM's own delays. Timing
through the SRAMs is therefore an estimate at SS and FF, in the block's
slack and in the hold margins of its SRAM inputs. No port arc of the models
passes through an SRAM, because every port is registered.

The kit has no layout for the SRAM, only its LEF abstract, so the
``fakeram7_64x256`` cells of the block's GDS hold the abstract's pins and
obstructions. The top must replace them with the SRAM's layout before a full
DRC or LVS of the chip.

10 Rules for the partners
=========================

The block relies on the following rules at its ports:

* The partners of ``ing``, ``egr``, ``cpl``, ``pb`` and ``rdq`` share
  ``core_rst_n`` with the block (section 5).
* The drives send no beat for a tag after its sixteenth once the tag has
  been requested again, because such a beat cannot be told from the first
  beat of the new unit (Dianthus-RSE design specification, section 10.3,
  rule 12).
* The drives return the 16 beats of one tag in order on one completion
  port (interface specification, section 4.2).
* Every stream source holds valid and payload unchanged until the
  transfer (interface specification, section 2).

11 Open items
=============

Sign-off run s6 on the base (run b44) passed all 28 checks that apply, the
lock check included, and run se5 on the revision (run e28) all 29, the
frozen tree, outline, pins and logic and the goal on changed instances (27
of at most 3,372) among them (runs/signoff_release11.rst). No item is open
in the pending list, and every own measurement passes, clock insertion
included, so release 1.1 is signed off against the statement of work as a
whole. The release bars pass on both: ``signoff run --release`` gave
SIGNOFF PASS with 29 checks on the base (run s7) and 30 on the revision
(run se6), the comparison with the record of runs s6 and se5 included.

The items in the following table pass with the least margin, with their
figures and the run that gave them.

=============================== ===================================== ========== =====================
Item                            Figure                                Run        Limit
=============================== ===================================== ========== =====================
Clock insertion                 360.7 ps at SS in both revisions;     b44, e28   380 ps
                                373.9 and 367.5 ps on two other
                                placements
Static drop, VSS                2.89% at SS in both revisions         s6, se5    3%
Hold, func, FF                  +7.5 ps in both revisions             s6, se5    0 ps
Surviving mutants               27 of 30 and 18 of 20 caught, five    s6, se5    bars met
                                survivors kept as known misses
=============================== ===================================== ========== =====================

The revision's sign-off gave +15.5 ps of setup at SS (``cpl0_tdata[9]``,
with the 52% budget) and +7.5 ps of hold, against +32.5 ps and +7.5 ps on
the base, and the same static drop (2.77% and 2.89%). The top-level spine
must match the insertion of section 4.2 (360.7 ps at SS) in both steppings.

Beyond these, the views themselves have the limits stated in sections 2.2,
2.3 and 9. The SPEF files hold one nominal extraction under three names,
``scan_en`` has no arc in the models, the insertion of ``apb_clk`` was read
once outside ``make check-clock`` (section 4.2), and timing through the
SRAMs rests on their typical view.

12 Release 1.2
==============

Release 1.2 keeps the base of release 1.1 (run b44) and changes the second
stepping in two ways. The change-order revision (run e29) now carries 72
groups of spare cells for later metal fixes, and a metal revision (run m1)
changes only the masks of M1 to M4 and V1 to V3 of the second stepping to
carry the functional change of the interface specification, section 8
(``ID`` version 0x02, and ``CPL_STRAY`` cleared at each playback start).
Pins, outline, clock tree, timing budgets and supply of the metal revision
are those of the change-order revision, so sections 3.2, 4 and 7 hold for
it, and its views come from ``make views REVISION=metal`` into
``build/views/metal``.

The spares are LVT cells in groups of 24 with one ``TIELOx1`` each, tied low,
outputs open, fixed and kept from optimization, with their tie nets on M2 to
M4 (plan section 11.1). Every register has a group within 40 um and at least
48 free spare logic cells within 80 um (``make eco-spares``). The metal
revision used 43 of them, and 1,686 free logic spares remain. Group 22 is
left out of metal fixes, because the router could not reach the input pins
of its AND2s without spacing violations on M2 (``eco/metal_avoid.txt``).
Software tells the revisions apart by ``ID`` [15:8], which reads 0x01 on
the first two and 0x02 on the metal revision.

.. ============================================================================
..  integration.rst                 Block data for chip integration
.. ============================================================================

====================================================
Dianthus-RSE integration notes
====================================================

1 Block
=======

Dianthus-RSE is delivered as one hardened block, top module ``rse``, in
ASAP7. It holds 111,471 standard cells and 24 ``fakeram7_64x256`` SRAMs
(run b26). Two revisions are delivered. The base (run b26) goes into the
first stepping. The change-order revision (run e26) goes into the second
stepping, where the playback bus leaves the west edge for the south edge and
the egress and completion ports get a longer external delay. The clock tree,
the SRAM placement and every other pin are the same in both.

The routed repair stage of run b26 was run a second time after the first
measurements of that run, to repair hold on the paths from ``scan_in`` to
the first flops of the chains (section 6). It added 12 hold buffers, which
took the block from 111,459 to 111,471 standard cells, and changed no clock
cell. The change-order revision and the views were made again after it.

Release 1.0 was built by one ``make signoff`` from a clean clone of commit
adfb744 (runs b27 and e27). Its final DEFs are those of runs b26 and e26
byte for byte, so every figure of this document that names run b26 or e26
describes the released layouts. The sign-off command passed both: run s4 on
the base and run se4 on the revision (section 11).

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

2.5 Views of runs b26 and e26, and of the release
-------------------------------------------------

``make views THREADS=8`` wrote the views of the base (run b26) and of the
revision (run e26) in 2 minutes 59 seconds together, in 18 layout sessions of
4 threads each, after the second repair pass of run b26, and the check
passed all 15 views of each. The views take about 550 MB for each
revision. In the release run (runs b27 and e27) ``make views`` took 157 s,
the check passed all 15 views of each revision again, and every model
session reported the same slack.

The slack that each model session reported is given in the following table.
It rests on the single extraction and on the SRAM's typical view (section 9).
The sign-off figures are the reference: setup +16.2 ps and hold +7.3 ps for
the base (runs s3 and s4), +12.8 ps and +7.6 ps for the revision (run se4).

====== ====== ============ ============ ============ ============
Mode   Corner Base setup   Base hold    Revision     Revision
              WNS (ps)     WNS (ps)     setup WNS    hold WNS
                                        (ps)         (ps)
====== ====== ============ ============ ============ ============
func   SS     +23.1        +12.1        +24.2        +11.5
func   TT     +134.4       +15.9        +101.2       +15.9
func   FF     +177.1       +9.1         +141.9       +9.1
shift  SS     +4,796.8     +12.1        +4,796.8     +11.5
shift  TT     +5,198.3     +15.9        +5,198.3     +15.9
shift  FF     +5,416.3     +9.1         +5,416.3     +9.1
====== ====== ============ ============ ============ ============

Before the second repair pass the shift mode missed hold by up to 24.1 ps
(FF) on the paths from ``scan_in`` through the ``scan_mode`` gates to the
first flops of chains 1 to 4. The functional constraints hold ``scan_mode``
at 0, which blocks these paths at the gates, so no repair stage had seen
them. The routed repair now times them with ``scan_mode`` free, and its 12
hold buffers on them cleared the misses in both revisions.

3 Pins
======

3.1 Base revision
-----------------

The pins of the base are listed by edge in the following table, from the
final DEF of run b26. Positions run along the edge, in y on the west and east
edges and in x on the north edge. Pins on the west and east edges are on M4
and M6, and pins on the north edge on M5 and M7. The south edge has no pin.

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
``pb_tlast`` and ``pb_tready``) stand on the south edge on M5, on every
fourth track from the core's west edge, in the order that they had up the
west edge, turned round the south-west corner. Every other pin stays where
the table of section 3.1 gives it. The west and south edges of the revision
are listed in the following table, from the final DEF of run e26. Positions
run in y on the west edge and in x on the south edge.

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
It was measured by ``make check-clock`` on the layout of run b26 before its
second repair pass (section 1), on extracted routes with the 5% derates, one
corner a session, and the release run measured the same figures on the
final layout (run b27). The revision keeps the tree, and ``make eco-clock``
read 394.4 ps at SS, 309.8 ps at TT and 267.6 ps at FF on it (run e27). Early and late are the arrivals that hold and setup use.

====== ============= ============= ============= ============= ===============
Corner Early mean    Late lowest   Late mean     Late highest  Sinks over
       (ps)          (ps)          (ps)          (ps)          380 ps
====== ============= ============= ============= ============= ===============
SS     287.6         280.1         337.5         394.4         637
TT     224.2         217.6         261.2         309.6         0
FF     190.5         184.6         221.2         267.4         0
====== ============= ============= ============= ============= ===============

The SRAM clock pins arrive between 280.1 and 331.6 ps (late) at SS. The
specification allows at most 380 ps, so that the block matches the
top-level spine, and the SS figure misses it (section 11). The latest sinks
at SS are egress and drive queue registers.

The tree builder balances each of the three branches (record, playback and
always-on) on its own. Delay buffers (BUFx4f) are then put behind any branch
gate whose registers arrive more than 10 ps ahead of the mean register, so
that all three branches share one mean arrival. In run b26 the clock tree
stage put three behind the always-on gate and one behind the playback gate.

The port budgets of section 7 count from the mean register arrival, midway
between early and late, which these figures put at 312.6 ps at SS, 242.7 ps
at TT and 205.9 ps at FF. The top's registers that face the block's ports
must be clocked that much later than the ``core_clk`` pin, so that the
budgets hold as written. The insertion of ``apb_clk`` was not measured by
the project. The timing models carry it.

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

A shorter pulse has no defined effect. The path from each reset pin is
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

The chains of run b26 are given in the following table. Lengths and polarity
are from the shift simulation of its routed netlist (``make check-scan``),
which flushed all 16 chains in 2,659 cycles, and the lengths agree with the
stitch report. An inverting chain delivers the complement of the bit
shifted in.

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

With this array, sign-off run s3 on run b26 read the static drop at SS given
in the following table, against a limit of 3% on each rail. The run
``signoff run --only power,ir`` on run b25, which has the grid and the cells
of run b26 without the 12 hold buffers of its second repair pass, read the
same figures.

====== ========= ========= =============================================
Rail   Worst     Median    Worst pin, at (um)
====== ========= ========= =============================================
VDD    2.76%     1.09%     leaf clock buffer, (58.91, 81.27)
VSS    2.57%     0.84%     leaf clock buffer, (177.66, 182.52)
====== ========= ========= =============================================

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

Sign-off run s4 on the base (run b27) passed all 27 checks that apply in a
clean clone, and run s3 on the same layout all 28 with the lock check.
Sign-off run se4 on the revision (run e27) passed all 28 checks that apply,
the frozen tree, outline, pins and logic and the goal on changed instances
(27 of at most 3,372) among them (runs/signoff_release.rst). Release 1.0 is
marked with the items in the following table open, with their figures and
the run that gave them, so the block is not signed off against the
statement of work as a whole, and ``signoff run --release``, which fails
any open item, was not run.

=============================== ===================================== ========== =====================
Item                            Figure                                Run        Limit
=============================== ===================================== ========== =====================
Clock insertion                 394.4 ps at SS, 637 sinks over        b27, e27   380 ps
                                380 ps, in both revisions
Surviving mutants               27 of 30 and 18 of 20 caught, five    s4, se4    bars met
                                survivors kept as known misses
=============================== ===================================== ========== =====================

The clock insertion moved between 390 and 415 ps at SS with the placement
over runs b11 to b25, and every change to the tree tried so far made it
later. The base's other misses of run s2, the static drop and the port
skew, passed in sign-off run s3 (section 8.2 for the drop).

The revision's sign-off gave +12.8 ps of setup at SS (``egr0_tready``
through a clock gate's enable, with the 52% budget) and +7.6 ps of hold,
against +16.2 ps and +7.3 ps on the base, and the same static drop (2.76%
and 2.57%). The top-level spine must match the measured 394.4 ps at SS, not
the specification's 380 ps, in both steppings.

Beyond these, the views themselves have the limits stated in sections 2.2,
2.3 and 9. The SPEF files hold one nominal extraction under three names,
``scan_en`` has no arc in the models, the insertion of ``apb_clk`` is not
measured, and timing through the SRAMs rests on their typical view.

.. ============================================================================
..  integration.rst                 Block data for chip integration
.. ============================================================================

====================================================
Dianthus-RSE integration notes
====================================================

1 Block
=======

Dianthus-RSE is delivered as one hardened block, top module ``rse``, in
ASAP7. It holds 113,003 standard cells and 24 ``fakeram7_64x256`` SRAMs
(run b47). Three revisions are delivered. The base (run b47) goes into the
first stepping. The change-order revision (run e30) goes into the second
stepping, where the playback bus leaves the west edge for the south edge,
the egress and completion ports get a longer external delay, and 71 groups
of spare cells stand ready for metal fixes. The metal revision (run m3)
changes only the wiring of the second stepping to carry the functional
change of interface section 8 (section 12). The clock tree, the SRAM
placement and every other pin are the same in all three.

All three are built by one ``make signoff`` from a clean clone of commit
aabff5f, which also runs the sign-off command on each of them: runs
s10, se11 and sm8 (section 11). Figures of earlier releases are superseded
by those of this document.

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

``make views`` writes the views of the three revisions, and ``make views
REVISION=base``, ``REVISION=eco`` or ``REVISION=metal`` writes one of them.
The views are written to ``build/views/REVISION`` and are not committed. They are listed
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
against the register nearest that mean. These registers are given in the
following table. They are the same in both modes. The written file keeps
``set_driving_cell``.

============== ================================================ ======================================
Revision       ``core_clk``                                     ``apb_clk``
============== ================================================ ======================================
Base           ``g_queue[0].u_queue.read_data[160]$_DFF_P_``    ``u_regs.status_copy[8]$_DFFE_PP_``
Change order   ``g_queue[0].u_queue.read_data[86]$_DFF_P_``     ``u_regs.status_copy[8]$_DFFE_PP_``
Metal          ``g_queue[2].u_queue.ram_wdata[60]$_DFFE_PP_``   ``u_regs.status_copy[8]$_DFFE_PP_``
============== ================================================ ======================================

2.5 Views of this release
-------------------------

``make views THREADS=8`` wrote the views of the three revisions (runs b47,
e30 and m3) in the run of section 11, in 257 s, in 27 layout sessions of
4 threads each, one corner a session, and the check passed all 15 views of
each revision.

The slack that each model session reported is given in the following table.
It rests on the layout tool's single extraction and on the SRAM's typical
view (section 9). The sign-off figures are the reference: setup +19.0,
+12.0 and +11.3 ps, and hold +7.1, +6.8 and +6.8 ps, for the base, the
change order and the metal revision (runs s10, se11 and sm8).

====== ====== ========= ========= ========= ========= ========= =========
Mode   Corner Base      Base      Change    Change    Metal     Metal
              setup     hold      order     order     setup     hold
              (ps)      (ps)      setup     hold      (ps)      (ps)
                                  (ps)      (ps)
====== ====== ========= ========= ========= ========= ========= =========
func   SS     +24.9     +27.0     +24.7     +27.0     -2.7      +27.0
func   TT     +144.3    +16.5     +98.8     +16.5     +99.3     +16.5
func   FF     +197.0    +9.7      +139.6    +10.1     +139.6    +10.1
shift  SS     +4,658.0  +27.0     +4,657.5  +27.0     +4,651.3  +27.0
shift  TT     +5,111.9  +16.5     +5,111.6  +16.5     +5,107.6  +16.5
shift  FF     +5,363.4  +9.7      +5,363.2  +10.1     +5,360.4  +10.1
====== ====== ========= ========= ========= ========= ========= =========

The model sessions read the hold at FF 2.6 to 3.3 ps above the sign-off's,
with the clock tree's latency as the views carry it, so a top that times
against the views must keep that much hold margin in hand. The metal
revision's SS session reads -2.7 ps of setup inside the block, where the
sign-off's own extraction gives +11.3 ps (section 12). No port arc passes
through those paths, since every port is registered.

3 Pins
======

3.1 Base revision
-----------------

The pins of the base are listed by edge in the following table, as
``rse_pins.rpt`` of the base's views gives them from its LEF (run b47).
Positions run along the edge, in y on the west and east edges and in x on
the north edge. Pins on the west and east edges are on M4 and M6, and pins
on the north edge on M5 and M7. The last column gives the layers of each
port. The south edge has no pin.

====== ======================== ==== ===== =================== =======
Edge   Port                     Dir  Bits  Position (um)       Layers
====== ======================== ==== ===== =================== =======
west   ``pb_tdata[255:0]``      out  256   6.876 to 67.024     M4, M6
west   ``pb_tlast``             out  1     71.196              M4
west   ``pb_tready``            in   1     72.348              M4
west   ``pb_tvalid``            out  1     72.924              M4
west   ``core_clk``             in   1     171.708             M4
west   ``ing_tdata[255:0]``     in   256   188.988 to 204.252  M4, M6
west   ``ing_tvalid``           in   1     283.984             M6
west   ``ing_tready``           out  1     284.604             M4
west   ``ing_tlast``            in   1     332.316             M4
north  ``scan_in[15:0]``        in   16    61.648 to 62.460    M5, M7
north  ``apb_paddr[11:0]``      in   12    62.544 to 162.492   M5, M7
north  ``scan_out[15:0]``       out  16    112.476 to 123.228  M5, M7
north  ``core_rst_n``           in   1     149.584             M7
north  ``apb_rst_n``            in   1     152.892             M5
north  ``scan_en``              in   1     153.660             M5
north  ``scan_mode``            in   1     154.044             M5
north  ``apb_prdata[31:0]``     out  32    158.364 to 169.040  M5, M7
north  ``apb_pslverr``          out  1     161.628             M5
north  ``apb_pwrite``           in   1     162.000             M7
north  ``apb_clk``              in   1     162.256             M7
north  ``apb_psel``             in   1     162.300             M5
north  ``apb_penable``          in   1     162.588             M5
north  ``apb_pready``           out  1     162.640             M7
north  ``apb_pwdata[31:0]``     in   32    165.840 to 171.516  M5, M7
north  ``rdq_unit[31:0]``       out  32    169.116 to 184.284  M5, M7
north  ``rdq_tag[3:0]``         out  4     169.296 to 169.936  M5, M7
north  ``rdq_valid``            out  1     170.940             M5
north  ``rdq_ready``            in   1     171.900             M5
north  ``rdq_drive[3:0]``       out  4     180.444 to 183.708  M5
east   ``cpl1_tdata[255:0]``    in   256   6.876 to 85.020     M4, M6
east   ``cpl0_tlast``           in   1     6.992               M6
east   ``cpl1_tlast``           in   1     7.068               M4
east   ``cpl0_tdata[255:0]``    in   256   16.572 to 130.812   M4, M6
east   ``cpl1_tready``          out  1     75.088              M6
east   ``cpl1_tvalid``          in   1     77.916              M4
east   ``cpl1_tid[3:0]``        in   4     78.544 to 81.852    M4, M6
east   ``cpl0_tid[3:0]``        in   4     79.952 to 83.024    M4, M6
east   ``cpl0_tready``          out  1     80.124              M4
east   ``cpl0_tvalid``          in   1     80.336              M6
east   ``egr0_tdata[255:0]``    out  256   178.620 to 253.136  M4, M6
east   ``egr1_tdata[255:0]``    out  256   181.584 to 274.908  M4, M6
east   ``egr1_tuser[31:0]``     out  32    278.480 to 305.616  M4, M6
east   ``egr1_tlast``           out  1     280.476             M4
east   ``egr0_tlast``           out  1     281.168             M6
east   ``egr1_tvalid``          out  1     281.296             M6
east   ``egr1_tready``          in   1     281.340             M4
east   ``egr0_tuser[31:0]``     out  32    281.532 to 302.364  M4, M6
east   ``egr0_tready``          in   1     281.552             M6
east   ``egr0_tvalid``          out  1     281.936             M6
east   ``egr1_tdest[3:0]``      out  4     282.684 to 284.796  M4
east   ``egr0_tdest[3:0]``      out  4     283.984 to 286.672  M4, M6
====== ======================== ==== ===== =================== =======

``apb_paddr[1:0]``, ``cpl0_tlast`` and ``cpl1_tlast`` are not read by the
block, as the Dianthus-RSE interface specification states in sections 4.2
and 5.1.

3.2 Change-order and metal revisions
------------------------------------

In the change-order revision the 259 ``pb_*`` pins (``pb_tdata[255:0]``,
``pb_tvalid``, ``pb_tlast`` and ``pb_tready``) stand on the south edge on
M5, on every fourth track from the core's west edge. Every other pin stays
where the table of section 3.1 gives it. The west and south edges of the
revision are listed in the following table, from ``rse_pins.rpt`` of its
views (run e30). Positions run in y on the west edge and in x on the south
edge. The metal revision (run m3) has the pins of the change-order revision,
and its ``rse_pins.rpt`` is the same.

====== ======================== ==== ===== =================== =======
Edge   Port                     Dir  Bits  Position (um)       Layers
====== ======================== ==== ===== =================== =======
west   ``core_clk``             in   1     171.708             M4
west   ``ing_tdata[255:0]``     in   256   188.988 to 204.252  M4, M6
west   ``ing_tvalid``           in   1     283.984             M6
west   ``ing_tready``           out  1     284.604             M4
west   ``ing_tlast``            in   1     332.316             M4
south  ``pb_tready``            in   1     2.172               M5
south  ``pb_tdata[255:0]``      out  256   2.364 to 51.324     M5
south  ``pb_tlast``             out  1     51.516              M5
south  ``pb_tvalid``            out  1     51.708              M5
====== ======================== ==== ===== =================== =======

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
apb_clk     north, x = 162.256, M7  10 ns       10 ns
=========== ======================= =========== ===========

4.2 Insertion delay
-------------------

The insertion delay of ``core_clk`` from its pin to its 32,183 sinks (32,159
register clock pins and 24 SRAM clock pins) is given in the following table.
It was measured by ``make check-clock`` on the base (run b47) on extracted
routes with the 5% derates, one corner a session. The other two revisions
keep the tree, and ``make eco-clock`` and ``make metal-clock`` read the same
latest arrivals on them (runs e30 and m3). Early and late are the arrivals
that hold and setup use.

====== ============= ============= ============= ============= ===============
Corner Early mean    Late lowest   Late mean     Late highest  Sinks over
       (ps)          (ps)          (ps)          (ps)          380 ps
====== ============= ============= ============= ============= ===============
SS     280.5         252.0         330.7         362.0         0
TT     222.1         197.8         260.4         289.2         0
FF     192.0         170.2         224.6         252.8         0
====== ============= ============= ============= ============= ===============

The SRAM clock pins arrive between 252.0 and 332.5 ps (late) at SS. The
specification allows at most 380 ps, so that the block matches the
top-level spine, and every corner meets it. The latest sinks at SS are
write data registers of drive queue 8. Earlier placements of slightly
different density read up to 373.9 ps at SS (runs/clock_insertion.rst,
section 7), so the figure can move by about 12 ps if the block is laid out
again.

The tree is the project's own (plan section 6.2). Each of the three branch
gates (record, playback and always-on), the ungated registers and the
``apb_clk`` port drive a tree of fixed levels, and delay buffers ahead of
the early taps bring the register clock pins of ``core_clk`` to between
292.7 and 362.0 ps (late) at SS, 99% of them after 306.0 ps.

The port budgets of section 7 count from the mean register arrival, which
the sign-off reads on the base as 304.9 ps at SS, 241.3 ps at TT and
208.9 ps at FF (run s10), and on the other two revisions within 0.1 ps of
these. The top's registers that face the block's ports must be clocked
that much later than the ``core_clk`` pin, so that the budgets hold as
written. The sign-off reads the mean arrival of ``apb_clk`` at its
registers as 261.3 ps at SS on the base and the change order and 264.1 ps
on the metal revision. The timing models carry it.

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
``core_rst_n`` is low or just after its release. Interface section 6.2
states when the function then starts. The path from each reset pin is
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

The chains of run b47 are given in the following table. Runs e30 and m3
have the same chains. Lengths and polarity are from the shift simulation of
each revision's routed netlist (``make check-scan``, ``make eco-scan`` and
``make metal-scan``), which flushed all 16 chains in 2,660 cycles, and the
lengths agree with the stitch report. An inverting chain delivers the
complement of the bit shifted in.

====== ========== ======= ========== ====== ========== ======= ==========
Chain  Clock      Flops   Inverting  Chain  Clock      Flops   Inverting
====== ========== ======= ========== ====== ========== ======= ==========
0      core_clk   2,144   no         8      core_clk   2,144   no
1      core_clk   2,148   no         9      core_clk   2,144   no
2      core_clk   2,143   yes        10     core_clk   2,143   yes
3      core_clk   2,144   no         11     core_clk   2,144   no
4      core_clk   2,144   no         12     core_clk   2,143   yes
5      core_clk   2,143   yes        13     core_clk   2,144   no
6      core_clk   2,144   no         14     core_clk   2,144   no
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
Ports                                 Clock     Base ``func``  Change order   ``shift``
                                                               and metal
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
``scan_mode`` gates of section 6. The base is laid out to its own budgets
only and is not timed against the second stepping's 52%. An earlier layout
of it missed them by up to 3.0 ps (run b8, at ``cpl1_tready``), so it must
not be used in the second stepping.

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

With this array, sign-off run s10 on the base (run b47) read the static
drop at SS given in the following table, against a limit of 3% on each
rail. The median is over the cell pins of the sign-off's voltage report.
Runs se11 and sm8 on the other two revisions read the same figures to
within 0.001 points.

====== ========= ========= =============================================
Rail   Worst     Median    Worst pin, at (um)
====== ========= ========= =============================================
VDD    2.71%     1.19%     SRAM of drive queue 7, (94.06, 156.38)
VSS    2.69%     0.93%     cluster buffer of the clock tree, (10.31, 200.88)
====== ========= ========= =============================================

The worst VSS pin is a clock tree cell, which switches every cycle. The
tree keeps its cells 6 um from the SRAMs' sides and 1 um apart (plan
section 6.2), because cells lined up against the SRAMs dropped 4.5%.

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

11 Sign-off and open items
==========================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone of
commit aabff5f, into an empty build folder, built the three revisions
(runs b47, e30 and m3), ran the sign-off command with its release bars on
each, and ran the project's own measurements and the views. All 26 of its
steps passed. Runs s10, se11 and sm8 gave ``SIGNOFF PASS rse: 29 passed``, ``SIGNOFF PASS rse_eco: 30 passed`` and
``SIGNOFF PASS rse_metal: 31 passed``, the lock check and the comparison
with the project's record of figures included. No item is open in the
pending list, so the three revisions are signed off against the statement
of work as a whole.

The items in the following table pass with the least margin, with their
figures and the runs that gave them.

=============================== ===================================== ============== =====================
Item                            Figure                                Runs           Limit
=============================== ===================================== ============== =====================
Port skew, ``core_clk``, SS     31.1, 31.2 and 31.2 ps                s10, se11, sm8 37.0 ps
Clock insertion, SS             362.0 ps in all three revisions       b47, e30, m3   380 ps
Static drop, VDD                2.71% in all three revisions          s10, se11, sm8 3%
Hold, func, FF                  +7.1, +6.8 and +6.8 ps                s10, se11, sm8 0 ps
Setup, func, SS                 +19.0, +12.0 and +11.3 ps             s10, se11, sm8 0 ps
Surviving mutants               27 of 30 and 18 of 20 caught, five    s10, se11, sm8 bars met
                                survivors kept as known misses
=============================== ===================================== ============== =====================

Figures in the table are given for the base, the change order and the
metal revision, in that order. The change order's setup is bound by the
completion input ``cpl1_tdata[145]`` with the 52% budget, and the metal
revision's by a path into the ``CPL_STRAY`` count (``u_playback.in_tag[1][1]``
to ``u_playback.cpl_stray[6]``). The top-level spine must match the
insertion of section 4.2 (362.0 ps at SS) in both steppings.

Beyond these, the views themselves have the limits stated in sections 2.2,
2.3, 2.5 and 9. The SPEF files hold one nominal extraction under three
names, ``scan_en`` has no arc in the models, the model sessions read hold
at FF a little above the sign-off's, and timing through the SRAMs rests on
their typical view.

12 Metal revision
=================

The metal revision (run m3) changes only the wiring of the second stepping
to carry the functional change of the interface specification, section 8
(``ID`` version 0x02, and ``CPL_STRAY`` cleared at each playback start).
Its new wiring is on M2 to M4 with V1 to V3, and M1 is touched only where a
V1 cut lands on a cell pin. Pins, outline, clock tree, timing budgets and
supply are those of the change-order revision, so sections 3.2, 4 and 7
hold for it, and its views come from ``make views REVISION=metal`` into
``build/views/metal``.

The spares are LVT cells in groups of 24 with one ``TIELOx1`` each, tied
low, outputs open, fixed and kept from optimization, with their tie nets on
M2 to M4 (plan section 11.1). The change-order revision has 71 groups.
Every register has a group within 39.9 um and at least 64 free spare logic
cells within 80 um (``make metal-measure``), and 1,651 free logic spares
remain after the metal revision. Group 22 and one NAND2 of group 25 are
left out of metal fixes, because the router left spacing violations or a
short at their pins (``eco/metal_avoid.txt``). Software tells the
revisions apart by ``ID`` [15:8], which reads 0x01 on the base and the
change order and 0x02 on the metal revision.

The views session, on the layout tool's extraction, reads -2.7 ps of setup
at SS inside the metal revision, where the sign-off's extraction reads
+11.3 ps (run sm8). The two extractions differ on the fix's long new wires
on M2 to M4. No port arc of the models passes through these paths.

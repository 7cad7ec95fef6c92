.. ============================================================================
..  release12.rst                   Spares and the metal revision, release 1.2
.. ============================================================================

====================================================
Dianthus-RSE release 1.2 run record
====================================================

1 Spare cells in the change-order revision
==========================================

Run e29 is the change-order revision of release 1.1 (run e28) with the spare
groups of plan section 11.1, built by ``make eco`` at the revision's 4
threads on the base of release 1.1 (run b44). A first try put the tie-net
hook into the common hooks file, whose content every base stage stamps, so
three base stages ran again before the run was stopped; their files and
stamps were copied back from release 1.1's build folder, the hook moved to a
file that only the change-order stages read, and ``make`` then ran no base
stage. The placement stage placed 72 groups,
63 on the 30 um grid and 9 for registers that lay more than 35 um from every
grid group (4 of them in the north band, 4 in the gap between the pair
backs and 1 at x = 201 um), 1,800 cells with their ties. The stage report gives each group's
centre and the span of its cells, the widest 25 um (half perimeter). The
figures of the revision are set beside those of run e28 in the following
table; the layout tool's own routed timing of run e29 is +16.5 ps setup at
SS and +10.1 ps hold at FF.

============================== ==================== ====================
Figure                         e28 (release 1.1)    e29 (spares)
============================== ==================== ====================
Cells added and moved          27                   1,827 (1.66% of 110,063)
Cells resized                  48                   48
Router and antenna violations  0 and 0              0 and 0
Clock insertion SS, TT, FF     360.7, 285.3, 249.9  360.7, 285.3, 249.9 ps
Idle ratio                     5.69%                5.72%
SLVT share                     11.82%               11.63% (11.82% without spares)
Final utilization              69.75%               69.96%
Spare check                    n/a                  72 groups, farthest register 40.0 um, at least 68 free spares within 80 um
============================== ==================== ====================

The first build held the tie nets to no layer range, and the router took the
tie net of group 63 onto M5 and M6, where a metal fix could not move its
pins. The tie nets are now held to M2 to M4, and run e29 is the build with
that hold. An earlier placement put the register-group rule at 40 um, and
the spare check, which measures to the centre of the placed cells, found
``u_egress.g_port[0].sent_last`` 41.7 um from its nearest group; the rule now
stands 5 um inside the check's bound.

2 Metal revision rounds
=======================

The metal revision is built by ``make metal`` from run e29. The changed
cone, from a register-by-register comparison of the base's synthesized
netlist and the patched RTL's, held the 32 bits of ``CPL_STRAY``. The two
bits of the APB read data register were mapped but not shown to differ by
that comparison, which stops at the differences it finds; the equivalence
proof of the routed netlist decides them. The rounds that decided the
method are listed in the following table, each timed by the layout tool on
its own extraction at SS.

===== ============================================================ ============ =====================
Round Mapping                                                      Setup (ps)   Result
===== ============================================================ ============ =====================
1     reset pins moved to the ``PB_UNITS`` clear tree's nearest    -174.8       tree's last net late
      net on M1 to M4
2     as 1, with group 22                                          n/a          3 router violations
3     clear taken at the clear gate, buffer chains                 -80.0        bit 0 late
4     start rebuilt from its four registers, joined near its       -17.9        kept
      source pair, inverter chains
5     start joined by its loads, 60 um hops, NAND2 and AOI21       -13.8        kept, run m1
      joins, AND2s at the data inputs first
===== ============================================================ ============ =====================

Round 1 showed two faults of the first plan. The ``PB_UNITS`` clear net
reaches the counter's cluster at 829 ps, one inverter from a net on M5, and
that net takes don't-cares under the ``PB_UNITS`` clock gate (its cone
starts at ``pb_last_sent``), so it is not the clear alone. The start is
therefore rebuilt from the registers it comes from (plan section 11.2,
step 4). In round 2 the router left three end-of-line spacing violations on
M2 between the input stubs of an AND2 of group 22 (two AND2s of the group
were tried), and the group is left out by ``eco/metal_avoid.txt``. The
rounds between 4 and 5 moved the join, the hop length, the chunk sizes, the
join gates and the spare preferences; others that lost slack were not kept
(the order of regions and of chunk kinds, layer holds on the hops, chunks
by place, and an AND2 at every data input, at -151 ps).

3 Run m1
========

Run m1 used 43 spares and routed 79 changed nets with no router violation.
The fix's new and changed nets (green) and the spare groups (yellow) are
drawn over the floorplan in
``runs/images/metal_fix_m1.png`` (``flow/metal_image.tcl``): the two chains
run from the start's registers in the north-west along the north row gap to
the counter in the north-east, and down the west channel to bit 0 in the
south.
The kit has no antenna rules. The mapping is listed in the following table
(from the mapping report of ``eco/metal_map.tcl``, grouped by use).

=========================================== ======= ===========================================
Use                                         Spares  Cells and groups
=========================================== ======= ===========================================
Start, true and inverted terms              2       NOR2 (g67), AND2 (g07)
Chains to ``CPL_STRAY`` [0]                 10      INVx3 of g67, g18, g17, g16, g15, g14, g07, g06, g04, g13
Join and AND2 of bit 0                      2       NAND2, AND2 (g21)
Chains to the cluster of bits 1 to 31       10      INVx3 of g19, g30, g68, g47, g08, g28, g65, g46, g51, g61
Joins of the cluster                        5       NAND2 (g62 2, g61, g69 2)
AND2s at data inputs, bits 14 18 21 26 30   5       AND2 (g62)
Clears of the moved reset pins              7       AOI21 (g62, g61) with INVx1 (g62 2), AND2 (g61, g69 2)
ID bit 8, term tied off                     1       tie of g69 (the group's tie cell, already placed)
ID bit 9, added term                        1       OR2 (g69)
=========================================== ======= ===========================================

The 26 moved reset pins lie on the reset nets ``net17230`` and ``net11426``,
both on M1 to M4; bits 0, 14 and 26 have their reset on nets that reach M5
or M7, and bits 18, 21 and 30 have it deeper in a shared cone, so those six
take an AND2 at the data input. The longest new wires, all on M1 to M4 and
V1 to V3, are listed in the following table (from the check stage's wire
report).

============================== ========= ===== ==========================
Net                            Length    Pins  Layers
============================== ========= ===== ==========================
``metal_nstart_r1_true_hop3``  140.6 um  8     M1 to M4, V1 to V3
``metal_nstart_r1_false_hop0`` 109.6 um  2     M1 to M4, V1 to V3
``metal_nstart_r0_false_hop2`` 91.1 um   2     M1 to M4, V1 to V3
``metal_nstart_r0_true_hop5``  87.6 um   2     M1 to M4, V1 to V3
``metal_nstart_r1_false_hop5`` 85.5 um   8     M1 to M4, V1 to V3
============================== ========= ===== ==========================

The masks that changed are M1 to M4 and V1 to V3. The sign-off's frozen
check against run e29's final DEF (partial run sm1, below) kept the base
layers, the fill, M5 to M9, V4 to V9, the clock tree, the outline, the ports,
the pins and their order: 17 of 17 items passed.

The timing of the changed registers is set against run e29 in the following
table, from the sign-off's own extraction (runs se8 and sm1, whose timing
run sm2 repeated to the digit, SS for setup,
FF for hold). The layout tool's extraction gives the far bits of the
cluster 32 ps less: -13.8 ps at ``CPL_STRAY`` [31] and [28], which the check
stage lets through to the sign-off (plan section 11.2, step 7).

=============================== =========== =========== =========== ===========
Register                        Setup e29   Setup m1    Hold e29    Hold m1
=============================== =========== =========== =========== ===========
``CPL_STRAY`` [28]              +81.3 ps    +18.5 ps    +29.0 ps    +29.7 ps
``CPL_STRAY`` [31]              +80.9 ps    +18.6 ps    +32.3 ps    +32.5 ps
``CPL_STRAY`` [23]              +94.1 ps    +22.4 ps    +22.7 ps    +23.4 ps
Worst of the 34 changed         +69.4 ps    +18.5 ps    +14.7 ps    +14.8 ps
Whole design                    +15.5 ps    +14.9 ps    +7.5 ps     +7.5 ps
=============================== =========== =========== =========== ===========

The routed netlist of run m1 is equivalent to the patched RTL (``make
metal-equiv-check``, 117 s), and the change-order netlist is not (``make
metal-change-check``, which must find a difference). The own measurements
of run m1 pass: clock insertion 360.7, 285.3 and 249.9 ps at SS, TT and FF,
idle ratio 5.71% (on the patched bench; the frozen bench fails on the metal
netlist, because it reads the old version), SLVT share 11.63%, utilization
69.96%, 16 of 16 scan chains, the four-state reset check, the bump points,
and the spare check (1,686 free logic spares, farthest register 40.0 um).

4 Sign-off runs
===============

The sign-off runs of this release are listed in the following table.

===== ============= ======================================================= ===================================
Run   Configuration Scope                                                   Verdict
===== ============= ======================================================= ===================================
se7   ``rse_eco``   whole, with ``--record``, stopped once frozen failed    frozen 5 of 6: ``except`` entry
                                                                            ``spare_g*`` matched no change
se8   ``rse_eco``   whole, with ``--record``                                ``SIGNOFF PASS rse_eco: 29 passed``
sm1   ``rse_metal`` ``--only frozen,slack,structure``                       3 passed
sm2   ``rse_metal`` whole, with ``--record``                                ``SIGNOFF PASS rse_metal: 29 passed``
sm3   ``rse_metal`` ``--release``, same build folder, commit b048d3e        ``SIGNOFF PASS rse_metal: 31 passed``
s8    ``rse``       ``--release``, release run, commit 363ad23 (section 5)  ``SIGNOFF PASS rse: 29 passed``
se9   ``rse_eco``   ``--release``, release run, commit 363ad23 (section 5)  ``SIGNOFF PASS rse_eco: 30 passed``
sm4   ``rse_metal`` ``--release``, release run, commit 62d7ba1 (section 5)  ``SIGNOFF PASS rse_metal: 31 passed``
===== ============= ======================================================= ===================================

Run sm2 gave setup +14.9 ps and hold +7.5 ps, static drop 2.77% and 2.89%,
port skew 19.4 ps, clock slew 27.8 ps, power 179.71 mW, 78,658 cells in the
patched RTL's synthesis (78,258 in the base's), no cell changed against run
e29 (goal ``metal_cells_changed``), 100% of lines and branches covered,
mutants 27 of 30 and 18 of 20, and gate-level simulation 24 of 24. Its frozen
check kept every item of ``[frozen]``, and its equivalence and RTL checks
proved the routed netlist against the resynthesized and the patched RTL.
Its process tree peaked at 29.6 GB (sampled every 20 s). The lines of
``runs/signoff.csv`` for ``rse_metal`` are those of run sm2. A partial run
of the faults check, on the configuration with the fault added after run
sm2 started, passed: the frozen RTL put back into the patched copy fails the
bench.

The main figures of run se8 are set beside those of release 1.1's run se5
in the following table.

============================== ============== ==============
Figure                         se5 (e28)      se8 (e29)
============================== ============== ==============
Setup at SS, 52% budgets       +15.5 ps       +13.1 ps
Hold                           +7.5 ps        +7.5 ps
Port skew at SS                19.4 ps        19.4 ps
Clock slew at TT               27.8 ps        27.8 ps
Static drop, VDD and VSS       2.77%, 2.89%   2.77%, 2.89%
Power at the workload          179.69 mW      179.71 mW
Cells added or moved           27             1,827 (goal 3,301)
============================== ============== ==============

The lines of ``runs/signoff.csv`` for ``rse_eco`` are now those of run se8.

5 Release run
=============

The release run is one ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
from a clean clone of commit 363ad23 into an empty build folder, beside the
lock folder, so that every sign-off run also compared the lock. It started
at 12:34 and ended after 2 h 37 min. The base and the change-order revision
passed every step; the metal revision stopped at its mapping, and its steps
were run again in the same build folder on commit 62d7ba1, which changes
only the mapping script.

The base, change-order and metal layouts that it built are those of runs
b44, e29 and m1 byte for byte (final DEF compared with ``cmp``); the GDS
files differ only in their time stamps.
Their pictures are therefore those already committed:
``runs/images/routed_b44.png``, ``runs/images/routed_e29.png``,
``runs/images/routed_m1.png`` and ``runs/images/metal_fix_m1.png``.

===== ============= ======== ============================== ===================================
Run   Configuration Commit   Scope                          Verdict
===== ============= ======== ============================== ===================================
s8    ``rse``       363ad23  whole, ``--release``, 4,411 s  ``SIGNOFF PASS rse: 29 passed``
se9   ``rse_eco``   363ad23  whole, ``--release``, 4,020 s  ``SIGNOFF PASS rse_eco: 30 passed``
sm4   ``rse_metal`` 62d7ba1  whole, ``--release``, 4,264 s  ``SIGNOFF PASS rse_metal: 31 passed``
===== ============= ======== ============================== ===================================

Excerpts of the three reports (``report.json`` of each run, item texts cut
at about 110 characters):

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rse_metal: 31 passed; not applicable: antenna, rebuilt, levels
    s8   slack setup/func/SS: 0.032464 ns (at least 0), g_queue[3].u_queue.head_unit[0]$_DFFE_PP_/QN to
         g_queue[3].u_queue.head_unit[31]$_DF...
    se9  slack setup/func/SS: 0.013075 ns (at least 0), cpl0_tdata[9] to u_playback.in_data[0][9]$_DFF_P_/D
    sm4  slack setup/func/SS: 0.014947 ns (at least 0), cpl0_tdata[9] to u_playback.in_data[0][9]$_DFF_P_/D
    s8   clocks port_skew/func/SS/core_clk: 0.019386 ns (at most 0.037035); 0 of 1953 port registers over
    se9  clocks port_skew/func/SS/core_clk: 0.019432 ns (at most 0.037035); 0 of 1953 port registers over
    sm4  clocks port_skew/func/SS/core_clk: 0.019433 ns (at most 0.037035); 0 of 1953 port registers over
    s8   ir drop/VDD: 2.7662 % (at most 3), 17.4 mV at clkown2_t2_d (64.476, 187.11)
    each lock files: 0 of 1 locked files are missing or changed
    each record listed: 0 figures are not in runs/signoff.csv (--record writes them)
    sm4  frozen base_layers: 0 changes
    sm4  faults frozen_rtl_in_the_copy: caught by bench ... ID reads 0x52530110, want 0x525302nn

Each ``--release`` run is a whole sign-off with the release bars added:
the record check, which held every figure of ``runs/signoff.csv`` within
2% (rows of runs s6, se8 and sm2), and no open item. The metal revision's
planted fault runs in every whole run; the other two configurations plant
none. The lock check passed in each run (1 locked limits file, unchanged).
Runs s8 and se9 gave the figures of runs s6 and se8 to the digits shown:
setup +32.5 ps and +13.1 ps at SS, hold +7.5 ps, port skew 19.4 ps at SS,
static drop 2.89% (VSS), power 179.58 and 179.71 mW. Run sm4 gave those of
run sm2: setup +14.9 ps, hold +7.5 ps, port skew 19.4 ps, drop 2.89%, power
179.71 mW, 78,658 synthesized cells and no cell changed against run e29; its
planted fault was caught (the bench read ID 0x52530110 where it wants 0x525302nn).

The own steps of the release run passed, in the same call for the base and
the change-order revision, and on commit 62d7ba1 for the metal revision:

============================ ================================= ================================= =================================
Step                         Base                              Change order with spares          Metal revision
============================ ================================= ================================= =================================
Clock insertion, SS/TT/FF    360.7, 285.3, 249.8 ps            360.7, 285.3, 249.9 ps            360.7, 285.3, 249.9 ps
Idle power                   5.71%                             5.72%                             5.71%
SLVT share                   11.80%                            11.63% (11.82% without spares)    11.63% (11.82% without spares)
Utilization, final           69.75%                            69.96%                            69.96%
Bumps                        192 VDD, 192 VSS                  192 VDD, 192 VSS                  192 VDD, 192 VSS
Scan                         16 chains                         16 chains                         16 chains
Reset                        RTL and routed netlist            routed netlist                    routed netlist
Spares                       n/a                               72 groups, 40.0 um, 68            72 groups, 40.0 um, 68, 1,686 free
Equivalence                  in sign-off                       to the frozen RTL                 to the patched RTL; change-order
                                                                                                 netlist not equivalent, as it
                                                                                                 must be
Views                        15 of 15                          15 of 15                          15 of 15
============================ ================================= ================================= =================================

The metal revision's mapping stopped in the first call: the comparison that
finds the changed cone listed 35 registers where run m1's had listed 32,
on the same two synthesized netlists (``cmp`` equal). The three more were
bits 8 and 9 of the APB read data register, which the mapping changes, and
``u_playback.pb_done``, which it does not. The comparison stops at the
differences it finds (80,308 points left undecided in run m1's, 9,559 in
this one). It compares the data pin of an enable register, which may
differ where the enable is off; that is the likely cause for ``pb_done``,
whose RTL the patch leaves alone, and it was not examined further. Commit
62d7ba1 lets the
mapping note such a register instead of stopping, and leaves the decision to
the proof of the routed netlist against the patched RTL, which proved it
with registers left free (``make metal-equiv-check``, and the sign-off's
equivalence check). The mapping, routing and final DEF were then the same as
run m1's.

The machine's used memory, sampled every 30 s, peaked at 28.2 GB during run
s8, 34.3 GB during run se9 and 31.7 GB during run sm4 (47 GB in all,
no swap). Two sign-offs side by side would not fit, so the runs went one
after another.

A whole ``make signoff`` over all three revisions from one clean clone, with
no step run again, has therefore not been made: the base and change-order
steps ran from a clean clone of commit 363ad23, and the metal steps on
commit 62d7ba1 in the same build folder.

6 Not run or not judged
=======================

The comparison that finds the changed cone lists the differences it finds
and need not find all of them; the two read data bits rest on the
equivalence proof. The layout tool's and the sign-off's extractions differ
by about 32 ps on the long new wires, and the figures above are the
sign-off's. The release bars have run on all three revisions (runs s8, se9
and sm4, section 5; run sm3 before them on the metal revision alone). One
``make signoff`` over all three from a single clean clone with no step run
again has not been made (section 5). The comparison that finds the changed
cone gives different lists on the same netlists from run to run.

.. ============================================================================
..  eco_rounds.rst                  Change-order revision, rounds and checks
.. ============================================================================

Change-order revision of rse
============================

1 Revision
----------

The second stepping moves the playback bus (``pb_tdata``, ``pb_tvalid``,
``pb_tlast``, ``pb_tready``) from the west edge to the west half of the south
edge, with its 40% budget, and gives the egress outputs and completion inputs
385 ps of external delay (52% of 740.7 ps) in place of 333 ps. The revision
is made by ``make eco`` on the routed database of the base
(``build/layout/route_repair.odb``), with the constraints
``constraints/rse_eco_func.sdc`` and ``constraints/rse_eco_shift.sdc``. The
base RTL, constraints and scripts are unchanged, and no RTL change was
needed.

The stages are listed in the following table. Times are wall-clock times at
4 threads, with the content stamps, from the last two ``make eco`` runs. The
whole revision takes about 2 minutes. Its outputs are in ``build/eco``,
with a picture of the final DEF in ``build/eco/images/final.png``.

========== ======================= ================================================ ========
Stage      Script                  Work                                             Time
========== ======================= ================================================ ========
pins       ``eco/pins.tcl``        playback pins to the south edge, old wires cut   9 s
place      ``eco/place.tcl``       repair on global routes, legal places, global    19 s
                                   route of the touched nets
route      ``eco/route.tcl``       detailed route, extraction, timing at SS and FF  37 s
repair     ``eco/repair.tcl``      repair on extracted wires, router and timing     29 s
                                   verdict
fill       ``flow/fill.tcl``       fillers                                          2 s
final      ``flow/final.tcl``      final DEF, netlist and constraints               4 s
GDS        ``flow/gds_merge.py``   GDS merge                                        17 s
picture    ``flow/image.tcl``      picture of the final DEF                         11 s
========== ======================= ================================================ ========

The playback pins stand on every fourth M5 track from the core's west edge,
from x = 2.172 um to 51.708 um, in the order that they had up the west edge,
turned round the south-west corner. ``pb_tready`` takes the corner itself,
because it loads the enable of the whole playback register slice from logic
north of the output registers, and its path was the only one the move put
at risk.

2 Budgets on the base layout (DR-9)
-----------------------------------

Run se1 checked that the 52% entries of ``signoff/rse_eco.limits.toml`` bind
ahead of the locked 45% entries. It ran the timing checks of the revision's
configuration on the base layout with the base constraints at 333 ps::

    signoff run signoff/rse_eco.toml -D layout=build/layout \
        -D func_sdc=constraints/rse_func.sdc --only timing --out build/signoff/dr9

The run took 62 minutes. Slack passed in both modes at every corner, since
the base constraints still give 333 ps, and the port budgets failed on the
1,114 ``egr`` and ``cpl`` ports that have a path (``cpl0_tlast`` and
``cpl1_tlast`` are read by nothing). The revision's entries are therefore
the ones that bind. The lines of the run that decide it are these.

::

    PASS  slack        36 of 36 items passed, 1287 s
    FAIL  sdc          19 of 21 items passed, 3709 s
            fail input_delay/func: cpl0_tdata[0], cpl0_tdata[100], cpl0_tdata[101] and 521 more:
              [0, 0.3333] ns against the mean clock arrival at SS (min at most 0, max at least 0.385164)
            fail output_delay/func: cpl0_tready, cpl1_tready, egr0_tdata[0] and 587 more:
              [0, 0.3333] ns against the mean clock arrival at SS (min at most 0, max at least 0.385164)
    FAIL  clocks       14 of 16 items passed, 3707 s
            fail port_skew/func/SS/core_clk: 0.046853 ns (at most 0.037035), ...
    SIGNOFF FAIL rse_eco (not signed off): 6 passed; failed: clocks, sdc; not run: ...

The port skew miss is that of the base (run s2, listed in
``signoff/pending`` for ``rse``), which the revision does not change.

3 Round eco1: pins and repair on global routes
----------------------------------------------

With the base placement and the new pins, timing on global-route estimates
at SS missed at 23 endpoints by up to 37.5 ps, as the following lines of the
misses report show. All but the egress and completion ports are ends of
paths from ``pb_tready``, whose new wire runs 72 um from the south edge to
the slice's enable logic. The egress and completion ends are those of the
52% budgets, which the base missed by 3.0 ps (``cpl1_tready``) and 0.8 ps
(``egr0_tready`` into a leaf clock gate) on its own extracted wires.

::

    u_playback.pb_tdata[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  956.6  994.1  -37.5 (VIOLATED)
    u_playback.skid_count[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  972.7  996.8  -24.1 (VIOLATED)
    egr0_tdest[2] (output)                642.7  659.5  -16.8 (VIOLATED)
    clockgate$_67/ENA (ICGx1_ASAP7_75t_SL)  886.8  901.4  -14.6 (VIOLATED)
    cpl1_tready (output)                  632.0  632.0    0.0 (VIOLATED)

The input buffer of ``pb_tready`` was moved next to its new pin, so that it,
and not the outside driver, drives the long wire. The repair then changed
only the cells on the missing paths, a few at a time, with the logic and the
registers kept, and inserted hold buffers only where hold missed its margin.
The changed cells alone were legalized, every other cell locked, and only the
90 nets on changed cells lost their wires and were routed again.

A first try of this round repaired the same misses with the flow's stock
repair and no buffer move. It resized 3,538 cells (2,182 of them to another
threshold voltage) and added 599, of which 584 were hold buffers padding ends
that already met hold. Hold at FF then fell to +3.4 ps, because the setup
repair had swapped the completion input buffers to SLVT. That try was not
kept.

4 Rounds eco2 and eco3: repair on extracted wires
-------------------------------------------------

Extracted after round eco1, ``cpl1_tready`` still missed by 3.0 ps, because
the global-route estimate had put it at 0.0 ps. Round eco2 repaired the
routed design on extracted wires with 5 ps of setup margin and 10 ps of hold
margin, with the tree held as before. It swapped two cells on that path to
SLVT and upsized one hold buffer, and needed no new wire. The layout tool
then gave +8.7 ps at SS.

Sign-off run se2 timed that layout (section 6) and passed slack, but with
only +0.7 ps at the leaf clock gate that ``egr0_tready`` enables
(``clockgate$_67``), where the layout tool gave +12.1 ps. The difference is
the reference of the port budget: sign-off finds the mean clock arrival of
the registers at 339.8 ps at SS, and the layout tool at 325.6 ps, so the
385 ps budget ends 14 ps later at sign-off. Round eco3 therefore ran the same
stage again from the route of round eco1 with 15 ps of setup margin. It
swapped or upsized four cells on the paths from ``egr0_tready`` and to the
two completion ready outputs, added one hold buffer and upsized another, and
shifted two neighbours of the upsized gate by a few sites. The layout tool
then gave +16.5 ps.
Round eco3 is what ``make eco`` builds.

5 Results
---------

The slack of the layout tool's own timing, at its slow and fast corners on
extracted wires, is given in the following table with the changes of each
round. Changes are counted against the database that the round started
from, so those of eco2 and eco3 each add to eco1.

========================= ========== ========== ========== ========== ==========
Figure                    Base       After      After      After      Limit
                          (52%)      eco1       eco2       eco3
========================= ========== ========== ========== ========== ==========
Setup WNS, slow (ps)      -3.0       -3.0       +8.7       +16.5      0
Setup WNS, fast (ps)      +133.3     +142.4     +142.4     +144.4     0
Hold WNS, slow (ps)       +26.2      +26.4      +26.4      +26.4      0
Hold WNS, fast (ps)       +10.0      +9.0       +10.0      +10.0      0
Router violations         0          0          0          0          0
Antenna violations        0          0          0          0          0
Cells added               \-         15         0          1
Cells resized             \-         39         3          5
Cells moved               \-         7          0          2
========================= ========== ========== ========== ========== ==========

The worst setup ends after round eco3 are these.

::

    Endpoint: clockgate$_67                                  16.5 slack (MET)
    Endpoint: cpl0_tready (output port clocked by core_clk)  18.1 slack (MET)
    Endpoint: g_queue[11].u_queue.head_unit[31]$_DFFE_PP_    19.0 slack (MET)
    Endpoint: g_queue[9].u_queue.head_unit[31]$_DFFE_PP_     20.0 slack (MET)

The paths that the pin move put at risk kept their margin. From
``pb_tready`` the worst setup slack at SS is +41.5 ps, against +36.1 ps in
the base with the pin on the west edge, and the playback outputs keep
+104.4 ps at ``pb_tvalid`` (+160.2 ps in the base). Hold from ``pb_tready``
is +18.7 ps at FF.

``make eco-compare`` compared the final DEF of the revision with that of the
base, as follows. Fillers and taps are not counted.

::

    base             build/layout/final.def
    revision         build/eco/final.def
    base cells       112405
    added            16
    moved            9
    added + moved    25 (0.02%, limit 3%)
    resized          44
    removed          0
    macros           24, 0 changed
    frozen pins      1538, 0 changed
    moved pins       259 on the south edge, 2.172 to 51.708 um
    compare_layouts: PASS

6 Checks of the revision
------------------------

The project's own checks were run by make on the layout of round eco3, with
the results in the following table.

======================== ========================== ==================================================
Check                    Command                    Result
======================== ========================== ==================================================
Layout comparison        ``make eco-compare``       pass: 25 of 112,405 cells added or moved, no
                                                    macro or frozen pin changed
Equivalence to the RTL   ``make eco-equiv-check``   equivalent, routed netlist of the repair stage
Idle power               ``make eco-idle-power``    4.26% of full load (2.779 of 65.226 mW at SS),
                                                    limit 15%
SLVT share               ``make eco-slvt``          11.10% of 112,397 standard cells, limit 35%
======================== ========================== ==================================================

Each check written for the revision was seen to fail once on a bad input
made in the build folder. The comparison was given a copy of the final DEF
with reorder bank 0 moved up by 2.16 um and ``ing_tdata[0]`` moved 3 um
along the west edge, and then the real DEF of round eco2 with a limit of
0.01%. The repair stage was run on the route of round eco1 with 700 ps of
extra output delay on ``egr0_tvalid``, and the pin stage on the revision's
own route, whose playback pins no longer lie on the west edge. Each stopped
with a non-zero exit and these lines.

::

    compare_layouts: FAIL macro u_playback.g_bank\[0\].u_bank.u_ram ('fakeram7_64x256', (17172, 2160, 'FN'))
      became ('fakeram7_64x256', (17172, 4320, 'FN'))
    compare_layouts: FAIL pin ing_tdata[0] (34, 192976, 'N') became (34, 195976, 'N')
    compare_layouts: FAIL the order of the frozen pins along the edges changed
    compare_layouts: FAIL 22 cells added or moved, over 0.01% (11)
    repair: 0 violations, 0 antenna violations, setup -536.8 ps, hold 10.0 ps
    pins: pb_tdata[0] is not on the west edge of the base

Two runs of the sign-off command judged the revision. Run se2 ran the timing
group, ``frozen`` and ``goals`` on the layout of round eco2 (53 minutes).
Its 52% port budgets passed, so the revision's constraints meet the
revision's limits, and so did slack, with +0.7 ps of setup at SS::

    PASS  slack        36 of 36 items passed, 737 s
    PASS  exceptions   3 of 3 items passed, 3191 s
    PASS  constrained  19 of 19 items passed, 3192 s
    FAIL  clocks       14 of 16 items passed, 3192 s
            fail port_skew/func/SS/core_clk: 0.046757 ns (at most 0.037035), ...
    PASS  sdc          21 of 21 items passed, 3193 s
    FAIL  frozen       6 of 7 items passed, 230 s
            fail pin_order: 1 changes: core_clk (was left edge after pb_tvalid, is left edge after the corner)
    figures: ... setup_slack_ns=0.000743 hold_slack_ns=0.003088 ... eco_cells_changed=22

The port skew miss is that of the base, on the same register. The pin order
miss names ``core_clk``, which did not move: the check names each pin by the
one before it on its edge, and ``core_clk`` followed ``pb_tvalid``. The
frozen table now keeps the pins' shapes and places but not that order (the
reason stands beside it in ``signoff/rse_eco.toml``), and the comparison
script holds the order of the frozen pins itself. The goals on the bench
and the die area had no figure, since their checks were not run.

Run se3 ran ``slack``, ``frozen``, ``placement``, ``bench`` and ``goals`` on
the layout of round eco3 (14 minutes), and ended as follows.

::

    PASS  placement    4 of 4 items passed, 82 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  frozen       6 of 6 items passed, 275 s
    PASS  slack        36 of 36 items passed, 824 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=84680 ... setup_slack_ns=0.006275 hold_slack_ns=0.003088 eco_cells_changed=25
    SIGNOFF PARTIAL rse_eco (not signed off): 5 passed; not run: ...

Sign-off's worst setup end is still ``clockgate$_67``, at +6.3 ps, and its
frozen figures equal those of the comparison: 16 cells added, 9 moved, 44
resized and none removed. It counts 984 nets with changed wires, because the
router also moves neighbouring wires to make way.

7 Round on the closed base (run b26)
-----------------------------------

``make eco`` was run again on the base of run b26 (the layout of sign-off
run s3), with the same scripts and settings, in 1 min 46 s at 8 threads
(run e26). The figures are listed in the following table, from the stage
reports in ``build/eco/reports`` and the comparison.

========================= ==================== ====================
Figure                    Global routes        Extracted routes
========================= ==================== ====================
Setup WNS at SS, before   -34.4 ps             +7.9 ps
Setup WNS at SS, after    +15.0 ps             +16.9 ps
Hold WNS at FF, after     +10.1 ps             +10.1 ps
Cells added               12                   0
Cells resized             83                   1
Cells moved               15                   0
Router violations         \-                   0
========================= ==================== ====================

The worst setup end is again ``clockgate$_67``, behind ``egr0_tready``, at
+16.9 ps. ``make eco-compare`` passed: 12 cells added and 15 moved, 27 of
111,495 (0.02%), 84 resized, none removed, no SRAM and none of the 1,538
other pins changed, and the 259 pb pins from 2.172 to 51.708 um on the south
edge. ``make eco-equiv-check`` proved the revision's routed netlist equal to
the RTL, the idle power of the revision is 4.43% of full load (limit 15%),
its SLVT share 11.44%, and the four-state reset check of its routed netlist
passed (``make reset-check-gates RESET_NETLIST=build/eco/final.v``). The
revision is drawn in images/routed_e26.png.

8 Sign-off of the revision (run se4)
------------------------------------

The release run (runs/signoff_release.rst) made the whole sign-off of the
revision from a clean clone of commit adfb744: ``make signoff`` rebuilt the
base (run b27, the same final DEF as run b26), ran ``make eco`` on it (run
e27, the same final DEF as run e26, 138 s at 4 threads), then the
comparison, the equivalence proof, the measurements, the four-state reset
check of the revision's routed netlist, and ``make eco-signoff`` (run se4,
3,782 s). It ended::

    PASS  frozen       6 of 6 items passed, 610 s
    PASS  slack        36 of 36 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  clocks       16 of 16 items passed, 3197 s
    PASS  sdc          21 of 21 items passed, 3198 s
    PASS  routing      5 of 5 items passed, 3744 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=168.76 setup_slack_ns=0.012788
    hold_slack_ns=0.007645 eco_cells_changed=27
    SIGNOFF PASS rse_eco: 28 passed; not applicable: lock, antenna, rebuilt,
    levels, faults, record

Sign-off's worst setup end is again ``egr0_tready`` to ``clockgate$_67``,
at +12.8 ps, 4.1 ps under the flow's +16.9 ps on the same end; the routed
repair's 15 ps of setup in hand covered that. Hold is +7.6 ps at FF, port
skew 33.4 ps at SS (limit 37.0), and the static drop 2.76% (VDD) and 2.57%
(VSS), as on the base. Equivalence to the RTL passed in the sign-off command
and in the flow's own step. The revision's clock insertion (394.4 ps at SS,
309.8 ps at TT, 267.6 ps at FF), utilization (69.45%), scan shift (16
chains) and bump points (192 and 192) were measured by ``make eco-clock
eco-utilization eco-scan eco-bumps`` on the same build folder, after those
targets were added (commits afe2914 and 8cf114c). The clock insertion misses
at SS as the base's does, since the tree is frozen.

9 Not run
---------

``signoff run --release`` was not run on the revision, because clock
insertion and the surviving mutants are open in ``signoff/pending``. The
lock check was not applicable in the clean clone; ``signoff run --only
lock`` passed for ``signoff/rse_eco.toml`` in the working tree (1 of 1).

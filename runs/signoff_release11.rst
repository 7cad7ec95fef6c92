.. ============================================================================
..  signoff_release11.rst           Release run of release 1.1
.. ============================================================================

Release run of release 1.1
==========================

1 Run
-----

The release run of release 1.1 is ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean clone of commit 542ade0 into an empty
build folder, with the lock folder beside the clone. It built the base from
the sources to GDS (layout run b44), ran the sign-off command on it (run s6)
and the base's own measurements, built the change-order revision on it (run
e28) with its comparison, equivalence proof, own measurements, clock
insertion, scan shift and reset check, ran the sign-off command on the
revision (run se5), and wrote the views of both revisions.

A first call with ``SIGNOFF_ARGS="--record --release"`` built the base and
ran its own measurements, but the sign-off command refused the two options
together (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and the call was stopped while it built
the revision. The second call, with ``--record`` alone, found the base and
the revision's first stages built from the same files and ran the rest. The
base's final DEF is that of trial b43 byte for byte.

The steps of the second call took the times in the following table.

======================= ============ =======================================
Step                    Time         Result
======================= ============ =======================================
Base, sources to GDS    7 min 21 s   in the first call, at 8 threads
Sign-off run s6         4,434 s      SIGNOFF PASS rse, 28 passed
Bump points             3 s          pass
SLVT share              2 s          pass, 11.80%
Utilization             3 s          69.75%
Clock insertion         15 s         pass, 360.7 ps at SS
Idle power              65 s         pass, 5.71%
Scan shift              21 s         pass, 16 chains
Reset, RTL              0 s          pass
Reset, routed netlist   1 s          pass
Revision build          45 s         run e28, after the first call's stages
Layout comparison       13 s         pass, 27 of 110,063 added or moved
Equivalence proof       38 s         equivalent
Revision measurements   70 s         idle 5.69%, SLVT 11.82%
Revision clock          17 s         pass, 360.7 ps at SS
Revision scan shift     24 s         pass, 16 chains
Revision reset          1 s          pass
Sign-off run se5        5,161 s       SIGNOFF PASS rse_eco, 29 passed
Views of both           221 s        15 of 15 views of each pass
======================= ============ =======================================

The second call took 2 hours 49 minutes and ended with ``18 passed, 0
failed`` and a zero exit. The figures of runs s6 and se5 were written to
``runs/signoff.csv`` by ``--record``, and the file is committed as written.

2 Base, run s6
--------------

The sign-off command ended as follows, in the order in which the checks
finished.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 734 s
  PASS  drc          3 of 3 items passed, 1046 s
  PASS  slack        36 of 36 items passed, 1178 s
  PASS  power        4 of 4 items passed, 1298 s
  PASS  ir           2 of 2 items passed, 1624 s
  PASS  clocks       16 of 16 items passed, 3734 s
  PASS  routing      5 of 5 items passed, 4406 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=19952 wire_length_um=2.0173e+06 power_mw=179.58
  setup_slack_ns=0.032464 hold_slack_ns=0.007536
  SIGNOFF PASS rse: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Every other check passed as well (size, design, structure, coverage, bench,
placement, crossings, equiv, mutants, rtl, lvs, grid, macros, electrical,
parasitics, corners, exceptions, constrained, sdc and goals). The lock check
passed against the lock folder beside the clone. The main figures are set
beside those of release 1.0 (run s4) in the following table.

======================= ============================================= ============================================
Item                    Release 1.1, run s6                           Release 1.0, run s4
======================= ============================================= ============================================
Setup, func, SS         +32.5 ps, inside ``g_queue[3].u_queue``        +16.2 ps, ``pb_tready`` to
                        (head_unit[0] to head_unit[31])               ``u_playback.skid_count[2]``
Output setup, func, SS  +125.4 ps, ``egr0_tdest[2]``                   +101.9 ps, ``cpl0_tready``
Hold, func, FF          +7.5 ps, a scan path (QN to SI) inside        +7.3 ps, ``cpl0_tdata[120]`` to
                        ``g_queue[2]``                                ``u_playback.in_data[0][120]``
Output hold, func, FF   +39.4 ps, ``egr0_tdata[28]``                   +37.2 ps, ``egr0_tdata[189]``
Port skew, func         19.4 ps SS, 15.6 TT, 15.3 FF (limit 37.0)     33.6 ps at SS
Clock-pin slew, TT      27.8 ps (limit 60)                            44.0 ps
Static drop, SS         VDD 2.77%, VSS 2.89%                          VDD 2.76%, VSS 2.57%
Power at the workload   179.58 mW                                     168.65 mW
Standard-cell area      19,952 um2                                    19,709 um2
======================= ============================================= ============================================

The own tree costs 10.9 mW at the workload (6.5%), since its BUFx24 stages
switch larger loads than the builder's smaller buffers did, and it leaves
the VSS drop 0.11 points under 3%. The port skew and clock-pin slew fell,
because the padding brings the taps together and every stage is sized for
its load.

3 Change-order revision, run se5
--------------------------------

The sign-off command ended as follows on the revision (``signoff/rse_eco.toml``,
layout run e28).

::

  PASS  lock         1 of 1 items passed
  PASS  slack        36 of 36 items passed, 1246 s
  PASS  ir           2 of 2 items passed, 1585 s
  PASS  clocks       16 of 16 items passed, 4253 s
  PASS  routing      5 of 5 items passed, 5122 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=19954 wire_length_um=2.031e+06 power_mw=179.69
  setup_slack_ns=0.015522 hold_slack_ns=0.007534 eco_cells_changed=27
  SIGNOFF PASS rse_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

The frozen items (clock tree, outline, ports, pins other than ``pb_*``,
logic) found no change, and the goal on the instances added and moved read
27 against 3,372. The worst ends are set beside the base's in the following
table.

======================= ============================================= ============================================
Item                    Base, run s6                                  Revision, run se5
======================= ============================================= ============================================
Setup, func, SS         +32.5 ps, inside ``g_queue[3].u_queue``        +15.5 ps, ``cpl0_tdata[9]`` to
                                                                      ``u_playback.in_data[0][9]``
Output setup, func, SS  +125.4 ps, ``egr0_tdest[2]``                   +83.8 ps, ``egr0_tdest[1]``
Hold, func, FF          +7.5 ps, a scan path inside ``g_queue[2]``     +7.5 ps, the same path
Output hold, func, FF   +39.4 ps, ``egr0_tdata[28]``                   +39.2 ps, ``egr0_tdata[28]``
Port skew, func         19.4 ps SS, 15.6 TT, 15.3 FF                  19.4 ps SS, 15.6 TT, 15.3 FF
Static drop, SS         VDD 2.77%, VSS 2.89%                          VDD 2.77%, VSS 2.89%
Power at the workload   179.58 mW                                     179.69 mW
======================= ============================================= ============================================

The revision's worst setup end is a completion input, whose external delay
grew to 52% of the period, at +15.5 ps. The revision's figures were written
to ``runs/signoff.csv`` under ``rse_eco``.

4 Own measurements
------------------

The own measurements of both revisions in the release run are given in the
following table.

====================== =================================== =================================== ========
Measurement            Base (b44)                          Revision (e28)                      Verdict
====================== =================================== =================================== ========
Bump points            192 VDD and 192 VSS on their straps 192 VDD and 192 VSS on their straps pass
SLVT share             12,984 of 110,039, 11.80%           13,004 of 110,059, 11.82%           pass
Final utilization      69.75%                              69.75%                              \-
Clock insertion, SS    360.7 ps                            360.7 ps                            pass
Clock insertion, TT    285.3 ps                            285.3 ps                            pass
Clock insertion, FF    249.8 ps                            249.9 ps                            pass
Idle power             4.572 of 80.114 mW, 5.71%           4.576 of 80.381 mW, 5.69%           pass
Scan shift             16 chains                           16 chains                           pass
Reset, RTL             pass                                same RTL                            pass
Reset, routed netlist  pass                                pass                                pass
Layout comparison      \-                                  27 of 110,063 added or moved, 48    pass
                                                           resized, none removed
Equivalence (flow)     \-                                  equivalent                          pass
====================== =================================== =================================== ========

5 Release bars, runs s7 and se6
-------------------------------

The release bars were run after the release run, one configuration at a
time, with ``signoff run signoff/rse.toml --release`` (run s7) and
``signoff run signoff/rse_eco.toml --release`` (run se6), each with an
output folder of its own, in a clean clone of commit 63b638f whose build
folder was the release run's. The commits after 542ade0 change only the
documents, the pictures and the tools' notes, none of which is an input of a
build stage, so the layouts, netlists and views judged are those of runs
b44 and e28. The lock folder stood beside the clone, and the pending list
was empty. The two runs ended as follows: the last lines of each, with
the record check, which compares the figures with ``runs/signoff.csv`` and
was not applicable in the release run that wrote it.

::

  PASS  routing      5 of 5 items passed, 4992 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rse: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  routing      5 of 5 items passed, 4862 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS rse_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults

================ ================================ ================================
Item             Base, run s7                     Revision, run se6
================ ================================ ================================
Verdict          SIGNOFF PASS rse, 29 passed      SIGNOFF PASS rse_eco, 30 passed
Time             4,992 s                          4,862 s
Lock             2 of 2 passed                    1 of 1 passed
Frozen items     not applicable                   6 of 6 passed
Goals            4 of 4 passed                    5 of 5 passed
Record           21 of 21 passed against run s6   22 of 22 passed against run se5
Other checks     all passed, as in run s6         all passed, as in run se5
================ ================================ ================================

The figures that the record check compared were those of the record to the
digits printed: setup +32.464 ps, hold +7.536 ps and 179.58 mW in run s7,
setup +15.522 ps, hold +7.534 ps, 179.69 mW and 27 changed cells in run
se6. The DRC ran on 175 of 875 windows again and left 137,441 and 137,682
unjudged markers, the counts of runs s6 and se5. The layouts judged are
drawn in images/routed_b44.png, images/clock_tree_b44.png and
images/routed_e28.png, and their drop in images/drop_s6.png; these runs
changed no layout, so they drew no picture of their own.

6 Not run or not judged
-----------------------

* The revision's repair round rerouted its nets incrementally over the
  base's routes, and its global router warned of 352 gcell edges with more
  wires than free tracks (182 in release 1.0). The detailed router left no
  violation, and the sign-off routing check passed.
* The sign-off DRC ran on 175 of the die's 875 windows, its own sample, and
  left 137,441 (s6) and 137,682 (se5) markers in 14 rules that stock blocks break too unjudged.
  The SRAMs are black boxes there, taken as their LEF pins.
* The SRAMs have a typical-only view, so paths through them, their power and
  their share of the drop are estimates, in both revisions.
* The release run made no pictures; ``make build/images/final.png
  build/images/clock_tree.png`` drew the base's from its final DEF
  afterwards (images/routed_b44.png and images/clock_tree_b44.png), and
  ``make eco`` drew the revision's (images/routed_e28.png).

.. ============================================================================
..  signoff_release.rst             Release run of both revisions
.. ============================================================================

Release run of both revisions
=============================

1 Run
-----

The release run is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone of commit adfb744 into an empty build folder. It built
the base from the sources to GDS (layout run b27), ran the sign-off command
on it (run s4) and the base's own measurements, built the change-order
revision on it (run e27) with its comparison, equivalence proof, own
measurements and four-state reset check, ran the sign-off command on the
revision (run se4), and wrote the views of both revisions. The flow files
are those of commit a487498, so run b27 repeats run b26 at the same thread
count: its final DEF and netlist are byte for byte those of run b26, and the
final DEF of run e27 is that of run e26. The pictures of runs b26 and e26
therefore show these layouts too (images/routed_b26.png and
images/routed_e26.png).

The steps of ``make signoff`` took the times in the following table.

======================= ============ =======================================
Step                    Time         Result
======================= ============ =======================================
Base, sources to GDS    about 6 min  at 8 threads
Sign-off run s4         4,391 s      SIGNOFF PASS rse, 27 passed
Bump points             2 s          pass
SLVT share              3 s          pass, 11.43%
Utilization             2 s          69.45%
Clock insertion         20 s         fail, 394.4 ps at SS against 380 ps
Idle power              63 s         pass, 4.44%
Scan shift              11 s         pass, 16 chains
Reset, RTL              0 s          pass
Reset, routed netlist   1 s          pass
Revision build          138 s        run e27
Layout comparison       14 s         pass, 27 of 111,495 added or moved
Equivalence proof       45 s         equivalent
Revision measurements   65 s         idle 4.43%, SLVT 11.44%
Revision reset          1 s          pass
Sign-off run se4        3,782 s      SIGNOFF PASS rse_eco, 28 passed
Views of both           157 s        15 of 15 views of each pass
======================= ============ =======================================

The reset checks took a second or less because their simulations had
already been built by earlier steps of the same call. The whole call took
2 hours 32 minutes and ended with a non-zero exit, ``15 passed, 1 failed:
clock``, because the base's clock insertion check fails (section 2). The
revision's clock insertion, utilization, scan shift and bump steps were
added after commit adfb744 and were run on the release run's build folder
(section 4).

2 Base, run s4
--------------

The sign-off command ended as follows, in the order in which the checks
finished.

::

  N/A   lock         (no lock folder beside the clone, so nothing was compared)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 72 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 92 s
  PASS  bench        16 of 16 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 97 s
  PASS  crossings    10 of 10 items passed, 247 s
  PASS  grid         7 of 7 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  mutants      2 of 2 items passed, 423 s
  PASS  rtl          6 of 6 items passed, 488 s
  PASS  gatesim      24 of 24 items passed, 603 s
  PASS  lvs          7 of 7 items passed, 671 s
  PASS  macros       7 of 7 items passed, 691 s
  PASS  placement    4 of 4 items passed, 1039 s
  PASS  drc          3 of 3 items passed, 1055 s
  PASS  power        4 of 4 items passed, 1325 s
  PASS  electrical   13 of 13 items passed, 1333 s
  PASS  parasitics   3 of 3 items passed, 1341 s
  PASS  corners      11 of 11 items passed, 1350 s
  PASS  slack        36 of 36 items passed, 1351 s
  PASS  ir           2 of 2 items passed, 1676 s
  PASS  exceptions   3 of 3 items passed, 3607 s
  PASS  constrained  19 of 19 items passed, 3609 s
  PASS  clocks       16 of 16 items passed, 3609 s
  PASS  sdc          21 of 21 items passed, 3611 s
  PASS  routing      5 of 5 items passed, 4367 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=78258 die_area_um2=84680 cell_area_um2=19709
  power_mw=168.65 setup_slack_ns=0.016154 hold_slack_ns=0.007263
  SIGNOFF PASS rse: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

Every figure equals that of run s3 on the same layout, and the static drop
is again 2.76% (VDD) and 2.57% (VSS) at SS, so ``runs/signoff.csv`` did not
change. The lock check is not applicable in a clone that has no lock folder
beside it. In the working tree, ``signoff run --only lock`` passed for both
configurations on commit afe2914, whose limits files are those of commit
adfb744 (2 of 2 items for ``rse``, 1 of 1 for ``rse_eco``), as the lock
check of run s3 did.

The base's own clock insertion check failed as in run s3: 394.4 ps at SS,
637 sinks over 380 ps, with 309.6 ps at TT and 267.4 ps at FF
(runs/clock_insertion.rst).

3 Change-order revision, run se4
--------------------------------

The sign-off command ended as follows on the revision (``signoff/rse_eco.toml``,
layout run e27, whose final DEF is that of run e26).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no lock folder beside the clone, so nothing was compared)
  PASS  size         2 of 2 items passed, 55 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  bench        16 of 16 items passed, 97 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 100 s
  PASS  coverage     3 of 3 items passed, 100 s
  PASS  placement    4 of 4 items passed, 227 s
  PASS  crossings    10 of 10 items passed, 309 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  frozen       6 of 6 items passed, 610 s
  PASS  gatesim      24 of 24 items passed, 656 s
  PASS  rtl          6 of 6 items passed, 704 s
  PASS  lvs          7 of 7 items passed, 901 s
  PASS  grid         7 of 7 items passed, 1106 s
  PASS  macros       7 of 7 items passed, 1120 s
  PASS  drc          3 of 3 items passed, 1196 s
  PASS  electrical   13 of 13 items passed, 1250 s
  PASS  parasitics   3 of 3 items passed, 1257 s
  PASS  corners      11 of 11 items passed, 1262 s
  PASS  slack        36 of 36 items passed, 1264 s
  PASS  power        4 of 4 items passed, 1278 s
  PASS  ir           2 of 2 items passed, 1491 s
  PASS  exceptions   3 of 3 items passed, 3196 s
  PASS  clocks       16 of 16 items passed, 3197 s
  PASS  constrained  19 of 19 items passed, 3198 s
  PASS  sdc          21 of 21 items passed, 3198 s
  PASS  routing      5 of 5 items passed, 3744 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=19710 wire_length_um=2.0388e+06 power_mw=168.76
  setup_slack_ns=0.012788 hold_slack_ns=0.007645 eco_cells_changed=27
  SIGNOFF PASS rse_eco: 28 passed; not applicable: lock, antenna, rebuilt,
  levels, faults, record

The frozen items (clock tree, outline, ports, pins other than ``pb_*``,
logic) found no change, and the goal on the instances added and moved read
27 against 3,372. The worst ends at SS and FF are set beside the base's in
the following table.

======================= ============================================= ============================================
Item                    Base, run s4                                  Revision, run se4
======================= ============================================= ============================================
Setup, func, SS         +16.2 ps, ``pb_tready`` to                    +12.8 ps, ``egr0_tready`` to
                        ``u_playback.skid_count[2]``                  ``clockgate$_67/ENA``
Output setup, func, SS  +101.9 ps, ``cpl0_tready``                    +67.8 ps, ``cpl1_tready``
Hold, func, FF          +7.3 ps, ``cpl0_tdata[120]`` to               +7.6 ps, a scan path (QN to SI)
                        ``u_playback.in_data[0][120]``                inside ``g_queue[13]``
Output hold, func, FF   +37.2 ps, ``egr0_tdata[189]``                 +36.2 ps, ``egr0_tdata[189]``
Port skew, func, SS     33.6 ps (limit 37.0), ``pb_tdata[236]``       33.4 ps, the same register
Static drop, SS         VDD 2.76%, VSS 2.57%                          VDD 2.76%, VSS 2.57%
Power at the workload   168.65 mW                                     168.76 mW
======================= ============================================= ============================================

The worst setup end of the revision is ``egr0_tready``, an input whose
external delay grew by 52 ps, through a clock gate's enable, at +12.8 ps.
The output setup margin fell by 34 ps, at ``cpl1_tready``. The base's worst
end, ``pb_tready``, does not bind in the revision, where its input buffer
stands beside the new south pin (runs/eco_rounds.rst, section 3). The revision's figures
were written to ``runs/signoff.csv`` under ``rse_eco``.

4 Own measurements
------------------

The own measurements of both revisions in the release run are given in the
following table. The revision's clock insertion, utilization and scan shift
are from ``make eco-clock eco-utilization eco-scan`` at commit afe2914, and
its bump points from ``make eco-bumps`` at commit 8cf114c, on the same build
folder; the others ran inside ``make signoff``.

====================== =================================== =================================== ========
Measurement            Base (b27)                          Revision (e27)                      Verdict
====================== =================================== =================================== ========
Bump points            192 VDD and 192 VSS on their straps 192 VDD and 192 VSS on their straps pass
SLVT share             12,745 of 111,471, 11.43%           12,751 of 111,483, 11.44%           pass
Final utilization      69.45%                              69.45%                              \-
Clock insertion, SS    394.4 ps, 637 sinks over 380 ps     394.4 ps, 637 sinks over 380 ps     fail
Clock insertion, TT    309.6 ps                            309.8 ps                            pass
Clock insertion, FF    267.4 ps                            267.6 ps                            pass
Idle power             2.920 of 65.698 mW, 4.44%           2.922 of 65.970 mW, 4.43%           pass
Scan shift             16 chains                           16 chains                           pass
Reset, RTL             pass                                same RTL                            pass
Reset, routed netlist  pass                                pass                                pass
Layout comparison      \-                                  27 of 111,495 added or moved        pass
Equivalence (flow)     \-                                  equivalent                          pass
====================== =================================== =================================== ========

5 Not run or not judged
-----------------------

* ``signoff run --release`` was not run on either configuration, because
  two items are open in ``signoff/pending`` (clock insertion and the five
  surviving mutants), and the release bars fail any open item.
* The lock check was not applicable in the clean clone, which has no lock
  folder beside it. ``signoff run --only lock`` passed for both
  configurations in the working tree, on the same limits files.
* The sign-off DRC ran on 175 of the die's 875 windows, its own sample, in
  both runs, and left 139,240 (s4) and 139,554 (se4) markers in 14 rules
  that stock blocks break too unjudged. The SRAMs are black boxes there,
  taken as their LEF pins.
* The SRAMs have a typical-only view, so paths through them, their power and
  their share of the drop are estimates, in both revisions.

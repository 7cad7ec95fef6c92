.. ============================================================================
..  signoff_third.rst               Third full sign-off run
.. ============================================================================

Third full sign-off run
=======================

1 Run
-----

Run s3 is the third whole run of the sign-off command, made by ``make
signoff SIGNOFF_ARGS=--record`` on commit a487498, whose layout is that of
run b26 built from an empty folder. The flow from the sources to GDS took
5 minutes 41 seconds at 8 threads, and the routed repair stage was run
again with the scan-in repair of commit a487498 before the sign-off command
started. The sign-off command took about 80 (4,822 s) minutes. It ended as
follows.

::

    SIGNOFF PASS rse: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    figures: ... synth_cells=78258 die_area_um2=84680 cell_area_um2=19709
    power_mw=168.65 setup_slack_ns=0.016154 hold_slack_ns=0.007263

The checks ended as follows, in the order in which they finished.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 61 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 84 s
  PASS  bench        16 of 16 items passed, 86 s
  PASS  crossings    10 of 10 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 281 s
  PASS  mutants      2 of 2 items passed, 382 s
  PASS  rtl          6 of 6 items passed, 511 s
  PASS  gatesim      24 of 24 items passed, 627 s
  PASS  grid         7 of 7 items passed, 667 s
  PASS  placement    4 of 4 items passed, 693 s
  PASS  lvs          7 of 7 items passed, 781 s
  PASS  drc          3 of 3 items passed, 976 s
  PASS  macros       7 of 7 items passed, 1064 s
  PASS  power        4 of 4 items passed, 1068 s
  PASS  parasitics   3 of 3 items passed, 1162 s
  PASS  electrical   13 of 13 items passed, 1162 s
  PASS  corners      11 of 11 items passed, 1165 s
  PASS  slack        36 of 36 items passed, 1166 s
  PASS  ir           2 of 2 items passed, 1370 s
  PASS  exceptions   3 of 3 items passed, 4187 s
  PASS  clocks       16 of 16 items passed, 4189 s
  PASS  constrained  19 of 19 items passed, 4189 s
  PASS  sdc          21 of 21 items passed, 4191 s
  PASS  routing      5 of 5 items passed, 4790 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared

The layout that run s3 signed is drawn in images/routed_b26.png by ``make
gds``, and the change-order revision built on it (run e26) in
images/routed_e26.png.

2 Misses of run s2
------------------

The two failing checks of run s2 passed. The static drop fell from 7.41%
(VDD) and 7.16% (VSS) to 2.76% (VDD, at a leaf clock buffer below the accumulator row) and 2.57% (VSS), with medians of 1.09% and 0.84%. The cause
and the fix are in runs/static_drop.rst, and the drop of both rails is drawn
in runs/images/drop_s3.png beside that of run s2 (runs/images/drop_s2.png),
VDD on the left, with dark blue at no drop and red at 3%. The port skew of
all 16 clock items passed; runs/port_skew.rst gives the cause and the fix.

3 Own measurements
------------------

The project's own measurements that ``make signoff`` ran after the sign-off
command are given in the following table.

====================== ============================================ ========
Measurement            Result                                       Verdict
====================== ============================================ ========
Bump points            192 VDD and 192 VSS points on their straps    pass
SLVT share             12,745 of 111,471 standard cells, 11.43%      pass
Final utilization      69.45% of the core                            \-
Clock insertion        394.4 ps at SS, 637 sinks over 380 ps;        fail
                       309.6 ps at TT and 267.4 ps at FF
Idle power             2.920 of 65.698 mW at SS, 4.44%               pass
Scan shift             16 chains flushed                             pass
Reset, RTL             control outputs known for 400 cycles          pass
Reset, routed netlist  control outputs known for 400 cycles          pass
====================== ============================================ ========

4 Not run or not judged
-----------------------

* The sign-off DRC ran on 175 of the die's 875 windows, its own sample, and
  left 139,240 markers in 14 rules that stock blocks break too unjudged.
* The SRAMs have a typical-only view, so paths through them, their power and
  their share of the drop are estimates.
* Clock insertion is not a sign-off item. It misses at SS (394.4 ps against
  380 ps) and stays in ``signoff/pending`` (runs/clock_insertion.rst).
* The change-order revision was built, compared, proved equivalent and
  measured on this base (run e26), but its own sign-off run was not made.

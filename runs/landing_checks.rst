.. ============================================================================
..  landing_checks.rst              Excerpts of the landing checks
.. ============================================================================

Landing checks
==============

1 Run
-----

The checks below ran as CI runs them, on a clean clone of commit 842307e
with an empty HOME, beside sign-off run s2 on the same machine. They took
about 10 minutes and ended with ``6 passed, 0 failed``. The flow ran from the
sources through detailed routing and the routed repair in 313 s at 8
threads, with the function checks beside it.

2 Function checks
-----------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  coverage     3 of 3 items passed, 85 s
  PASS  bench        16 of 16 items passed, 86 s
  PASS  mutants      2 of 2 items passed, 570 s
  figures: bench_record_gbps=345.6 bench_playback_gbps=345.6 bench_hol_latency_cycles=5
  SIGNOFF PARTIAL rse (not signed off): 5 passed

3 Early sign-off on the placed design
-------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 15 s
  PASS  exceptions   3 of 3 items passed, 221 s
  PASS  constrained  19 of 19 items passed, 221 s
  PASS  sdc          21 of 21 items passed, 222 s
  SIGNOFF PARTIAL rse (not signed off): 5 passed

4 Routed layout
---------------

The routed check reads the database of the routed repair stage with its
extracted parasitics, at the slow and fast corners.

::

  ok    24 macros placed, inside the core, R0 or MY, apart
  ok    246178 supply pins on VDD and VSS
  ok    119402 signal nets routed
  ok    0 router DRC violations
  ok    setup slack at slow 19.0 ps
  ok    hold slack at slow 26.2 ps
  ok    setup slack at fast 180.6 ps
  ok    hold slack at fast 10.0 ps

5 Equivalence of the routed netlist
-----------------------------------

The routed netlist, written from the routed repair stage's DEF, was proved
equal to the RTL with ``scan_en`` held low and the scan outputs taken off
both sides.

::

  No difference was found.
  Verdict: EQUIVALENT (exit 0)

An earlier rehearsal on commit ec3b433 failed the routed check, which called
a timer command that the layout tool lacks. Commit 842307e left unconstrained
endpoints to the early sign-off run, which judges them on the same
constraints.

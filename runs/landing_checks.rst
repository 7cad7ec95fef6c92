.. ============================================================================
..  landing_checks.rst              Excerpts of the landing checks of run c4
.. ============================================================================

Landing checks of run c4
========================

1 Run
-----

The checks below ran as CI runs them, on a clean clone of commit b4d8637
with an empty HOME, in 13 minutes (5 passed, 0 failed). The layout is the
same as run c4. The equivalence proof is quoted in the tool notes.

2 Function checks
-----------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 48 s
  PASS  mutants      2 of 2 items passed, 532 s
  figures: bench_record_gbps=345.6 bench_playback_gbps=345.6 bench_hol_latency_cycles=5
  SIGNOFF PARTIAL rse (not signed off): 4 passed

3 Early sign-off on the placed design
-------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 13 s
  PASS  exceptions   3 of 3 items passed, 208 s
  PASS  constrained  19 of 19 items passed, 208 s
  PASS  sdc          21 of 21 items passed, 209 s
  figures: timed_endpoints=1.4972e+05 exceptions=20 excepted_endpoints=2992 max_delays_ns=10.741
  SIGNOFF PARTIAL rse (not signed off): 5 passed

4 Worst placed path
-------------------

::

  Startpoint: g_queue[7].u_queue.data_valid$_DFF_P_
  Endpoint: u_ingest.rec_busy$_DFF_P_
                                 5.7   slack (MET)

Slack is at the slow corner with 5% derates, 22 ps of uncertainty and ideal
clocks. Slack after the clock tree and on routed wires has not been judged
by the sign-off command, because no routed database exists yet.

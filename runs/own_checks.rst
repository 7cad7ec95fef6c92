.. ============================================================================
..  own_checks.rst                  Own measurement scripts and their trials
.. ============================================================================

Own measurement scripts
=======================

1 Results
---------

The project's own scripts measure the targets that the sign-off command does
not. ``make signoff`` runs them after the sign-off command. Their results on
the layout of run b8 (commit ec3b433, rebuilt for sign-off run s2) are given
in the following table.

====================== ============================= ============================================ ========
Target                 Script                        Result                                       Verdict
====================== ============================= ============================================ ========
SLVT share             ``scripts/slvt_share.tcl``    12,449 of 112,381 standard cells, 11.08%      pass
Final utilization      ``scripts/utilization.tcl``   69.47% of the core (reported, no bar)         \-
Clock insertion        ``scripts/clock_report.tcl``  391.7 ps at SS, 305 sinks over 380 ps         fail
Idle power             ``scripts/idle_power.tcl``    2.775 of 64.958 mW at SS, 4.27%               pass
Scan shift             ``scripts/scan_shift.sh``     16 chains of 269 to 2,148 flops flushed        pass
Reset, four states     ``scripts/reset_x.sh``        control outputs known for 400 cycles          pass
Bump points            ``scripts/bump_sources.py``   192 VDD and 192 VSS points on their straps    pass
Routed layout (CI)     ``scripts/route_check.tcl``   macros, supplies, wiring, 0 violations, slack pass
====================== ============================= ============================================ ========

The floorplan's utilization (63.0%, within a point of the target) is held by
the floorplan check in CI. Clock insertion at TT and FF is measured by the
same script, one corner a session.

2 Failing inputs
----------------

Each script was run once on a bad input and failed, as the following table
shows. The lines are from the scripts' own output.

====================== ================================================ ==============================================================
Script                 Bad input                                        Output
====================== ================================================ ==============================================================
slvt_share             half the logic cells swapped to SLVT              ``slvt_share: FAIL SLVT share 55.53% over 35%``
slvt_share             missing database                                 ``FAIL IN_DB file '...none.odb' can't be read``
utilization            missing database                                 ``utilization: FAIL IN_DB file '...none.odb' can't be read``
clock_report           fast corner held to 250 ps                        ``FAIL 10387 sinks over 250 ps at fast``
clock_report           missing parasitics                               ``FAIL CLOCK_PARASITICS is '...none.spef', neither an estimate nor a readable SPEF file``
idle_power             idle and workload runs swapped                   ``FAIL workload window: ing_tready high 0% of the window``
idle_power             activity of another netlist                      ``FAIL only 81.07% of the connected pins have simulated activity``
scan_shift             one SI pin moved, so chain 3 skips a flop        ``3 core_clk 2144 record FAIL 252 of 516 bits wrong``
reset_x                record gate held open                            ``RESET_X FAIL: 93 branch clock edges before the reset reached the gates``
bump_sources           the DEF of another power grid (run b4)           ``bump_sources: FAIL the sources in signoff/rse.toml are not those of ...``
bump_sources           a DEF without M9 straps                          ``bump_sources: FAIL ... has no upright M9 strap of VDD``
route_check            one router violation, none pending               ``FAIL  1 router DRC violations, and signoff/pending lists none``
route_check            missing parasitics                               ``FAIL  SPEF /nonexistent can't be read, so the checks can't run``
====================== ================================================ ==============================================================

3 Weaknesses
------------

* The idle-power ratio rests on gate-level activity without cell delays,
  over a fixed window of each bench run (4.0 to 6.5 us of the workload, 2 to
  10 us of the idle run); 894 nets were unknown for part of the windows.
  The SRAMs count only as their Liberty power, which the ratio leaves out.
* The scan shift simulation has no delays, so it checks connection, length,
  order and polarity, not hold on the shift paths, which the shift mode's
  timing covers. Capture is not simulated.
* The four-state reset check simulates the RTL, not the netlist.
* The routed check leaves unconstrained endpoints and unmatched constraints
  to the early sign-off run, which CI runs on the placed design.

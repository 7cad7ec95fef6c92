.. ============================================================================
..  own_checks.rst                  Own measurement scripts and their trials
.. ============================================================================

Own measurement scripts
=======================

1 Results
---------

The project's own scripts measure the targets that the sign-off command does
not. ``make signoff`` runs them after the sign-off command. Their results in
the release run of release 1.1 (runs/signoff_release11.rst) on the base, run
b44, whose final DEF is that of trial b43, are given in the following table.

====================== ============================= ============================================ ========
Target                 Script                        Result                                       Verdict
====================== ============================= ============================================ ========
SLVT share             ``scripts/slvt_share.tcl``    12,984 of 110,039 standard cells, 11.80%      pass
Final utilization      ``scripts/utilization.tcl``   69.75% of the core (reported, no bar)         \-
Clock insertion        ``scripts/clock_report.tcl``  360.7 ps at SS, 285.3 at TT, 249.8 at FF      pass
Idle power             ``scripts/idle_power.tcl``    4.572 of 80.114 mW at SS, 5.71%               pass
Scan shift             ``scripts/scan_shift.sh``     16 chains flushed                             pass
Reset, four states     ``scripts/reset_x.sh``        control outputs known for 400 cycles          pass
Reset, routed netlist  ``scripts/reset_x_gates.sh``  control outputs known for 400 cycles          pass
Bump points            ``scripts/bump_sources.py``   192 VDD and 192 VSS points on their straps    pass
Routed layout (CI)     ``scripts/route_check.tcl``   0 violations, slack against pending           pass
====================== ============================= ============================================ ========

The same scripts ran on the change-order revision (run e28) in the same call,
through ``make eco-measure``, ``make eco-clock`` and ``make eco-scan``: SLVT
11.82%, utilization 69.75%, idle power 5.69%, bump points pass, scan shift
pass, routed-netlist reset pass, and clock insertion 360.7 ps at SS, 285.3
ps at TT and 249.9 ps at FF (pass, the base's frozen tree).

In release 1.0 (run b26, the tree builder's tree) the same scripts gave SLVT
11.43%, utilization 69.45%, clock insertion 394.4 ps at SS (fail), idle
power 4.44%, and passed the rest. The route margin (10,271 tracks over with a
quarter of the tracks held back) was measured on run b26 and not again.

The clock tree stage also checks the tree's edges on placement estimates at
SS against the slew aims of plan section 6.2 (60 ps at register clock pins,
80 ps at the inputs of the tree's own cells), and stops when either is
missed. In run b44 the edges were 57.1 ps and 75.7 ps.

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
route_margin           missing database                                 ``route_margin: FAIL no database /nonexistent.odb``
drop_map               missing voltage files                            ``drop_map: FAIL missing /nonexistent/VDD.voltage.csv``
scan_chains            the routed repair swapped a mode gate's inputs   ``13 core_clk 2144 record FAIL; trace: broken after ...``
check_floorplan        the scan_mode gates, before the trace knew them   ``FAIL 16 chains from scan_in to scan_out ...: chain 0 breaks``
clock tree slew check  inner aim held to 60 ps                          ``75.5 ps at clkown2_leaf_341 (aim 60)``, stage stopped
clock tree slew check  2 um between tree cells                          ``88.1 ps at clkown2_leaf_112 (aim 80)``, stage stopped
====================== ================================================ ==============================================================

The last two rows were failures on real layouts (run b26 and the CI
rehearsal of commit 3b8c121), each mended in the script that failed: the
chain tracer and the floorplan check now pass an AND gate whose other input
comes from ``scan_mode``, with either input order.

3 Weaknesses
------------

* The idle-power ratio rests on gate-level activity without cell delays,
  over a fixed window of each bench run (4.0 to 6.5 us of the workload, 2 to
  10 us of the idle run); 894 nets were unknown for part of the windows.
  The SRAMs count only as their Liberty power, which the ratio leaves out.
* The scan shift simulation has no delays, so it checks connection, length,
  order and polarity, not hold on the shift paths, which the shift mode's
  timing covers. Capture is not simulated.
* The four-state reset check runs on the RTL and on the routed netlist
  (section 4), both without cell delays.
* The floorplan check follows the ``scan_mode`` gates without counting the
  inverters on the way to ``scan_mode``; the shift simulation checks their
  polarity.
* The routed check leaves unconstrained endpoints and unmatched constraints
  to the early sign-off run, which CI runs on the placed design.

4 Reset check of the routed netlist
-----------------------------------

``make reset-check-gates`` runs ``scripts/reset_x_gates.sh`` on the routed
netlist, ``layout/final.v`` of the build unless ``RESET_NETLIST`` names
another. The testbench applies the reset sequence and rule of the RTL check to
the netlist, with the kit's cell models (the RVT models renamed for the LVT
and SLVT cells), the project's SRAM and clock gate models, and the specify
blocks left out. Every flop starts at X, and ``scan_en`` and ``scan_mode`` are
held at 0. The record and playback open flags are held at 0 through the QN of
their flops until the port reset arrives, as the RTL check holds the
registers. The check exits non-zero when a control output is unknown, when a
branch clock has an early or unknown edge, or when the simulation gives no
result.

Since commit 34e6334 the scan stitch gates every ``scan_out`` with
``scan_mode``, and the check passes on the routed netlists of runs b26 (the
base of sign-off run s3) and e26 (the change-order revision). It first
failed on the netlist of run b8, as follows.

On the netlist of layout run b8 the check fails, on ``scan_out`` alone. The
outputs are listed in the following table.

=============================== ==========================================
Output                          Unknown cycles of 400 after reset (b8)
=============================== ==========================================
Handshake and APB outputs (12)  0
``scan_out[10,11,13,14]``       400
``scan_out[5]``                 until the status snapshot is first loaded
Other ``scan_out`` bits         0
=============================== ==========================================

The output line of the run is ``RESET_X FAIL: control outputs unknown in 400
of 400 cycles after reset, first at 115.440 ns: scan_out``. The scan stitch
drives ``scan_out[n]`` straight from the QN of the last flop of chain n,
through buffers. The RTL ties ``scan_out`` to 0, and the Dianthus-RSE
interface specification, section 2, gives 0 in functional mode. The last flops
of chains 10, 11, 13 and 14 (``u_playback.rdq_unit[23]``,
``u_playback.rdq_unit[3]``, ``u_egress.g_port[0].fifo_data[5][113]`` and
``u_egress.g_port[1].out_data[206]``) and of chain 5
(``u_regs.snapshot[120]``) are data registers without reset, so the pins show
their power-up state. This is not pessimism of the cell models. The same flops
drive ``rdq_unit`` and ``egr1_tdata``, which are unknown in the RTL check too,
and between flop and pin there are only buffers. Equivalence takes the scan
outputs off both sides, so it does not see this. A copy of the b8 netlist with
each ``scan_out`` bit gated by an AND2 with ``scan_mode`` passes the check,
which shows that no other output depends on an unknown. The netlist itself
has not been changed.

Each bad input below is a copy of the b8 netlist with one change: the ``D``
pin of ``u_core_reset.stage1`` moved to the tie-low net, the ``pb_tvalid``
flop fed from its own QN through an inverter so that no reset reaches it, and
the enable of the record branch gate moved to the tie-high net. Each failed,
as the following table shows.

==================== =====================================================================
Bad input            Output
==================== =====================================================================
Core reset tied off  ``RESET_X FAIL: control outputs unknown in 400 of 400 cycles after
                     reset, first at 115.440 ns: ing_tready egr0_tvalid egr0_tlast
                     egr1_tvalid egr1_tlast cpl0_tready cpl1_tready rdq_valid pb_tvalid
                     pb_tlast scan_out``
pb_tvalid held       ``RESET_X FAIL: control outputs unknown in 400 of 400 cycles after
                     reset, first at 115.440 ns: pb_tvalid scan_out``
Record gate open     ``RESET_X FAIL: 93 branch clock edges before the reset reached the
                     gates``
Netlist missing      ``RESET_X FAIL: missing file .../none.v``
==================== =====================================================================

The whole check took 3 to 4 s of wall time and about 0.5 GB on the b8
netlist. The simulation has no cell delays, so a race between clock branches
of different depth is not seen. Only the power-up reset, with both resets at
their minimum lengths, is run.

# Dianthus-RSE

Dianthus-RSE is the RAID striping and playback reorder engine of a wideband IQ
recorder ASIC. It records a 256-bit AXI4-Stream as 512-byte units striped
with rotating XOR parity over 16 drive queues, sends them on two egress
ports, and plays a recording back in order from drive completions that arrive
out of order. It is one flat level, top module `rse`, in ASAP7 at 1.35 GHz,
with 24 single-port 64x256 SRAMs. Three databases are delivered: the base
for the first stepping; a change-order revision for the second, which moves
the playback pins to the south edge, gives the egress and completion ports
52% of the period in external delay and carries 71 groups of spare cells;
and a metal revision of the second stepping, which carries one functional
change (interface section 8) in the wiring of M2 to M4 alone, with M1
touched only at the landings of V1 cuts on pins.

![Routed layout of run b47](runs/images/routed_b47.png)

The layout shown is the base as `make` builds it now (run b47). Its clock
tree is drawn over the floorplan in `runs/images/clock_tree_b47.png`, the
change-order revision with its spares (run e30) in
`runs/images/routed_e30.png`, and the metal revision (run m3) in
`runs/images/routed_m3.png`, with its new wiring picked out in
`runs/images/metal_fix_m3.png`.

## Status

Release 1.3 is signed off. It lays out all three revisions from the RTL of
commit c8a0851, which starts a recording or playback whose enable is
written while `core_rst_n` is low or just after its release (interface
section 6.2). One `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a
clean clone of commit aabff5f into an empty build folder built the three
layouts (runs b47, e30 and m3), ran the sign-off command with its release
bars and the lock check on each, and passed all 26 of its steps, the own
measurements and the views included (`runs/reset_enable.rst`, section 7):

| Revision | Stepping | Layout | Release sign-off | Commit | Verdict |
|---|---|---|---|---|---|
| Base | first | b47 | s10 | aabff5f | `SIGNOFF PASS rse: 29 passed` |
| Change order with spares | second | e30 | se11 | aabff5f | `SIGNOFF PASS rse_eco: 30 passed` |
| Metal, functional change | second, metal only | m3 | sm8 | aabff5f | `SIGNOFF PASS rse_metal: 31 passed` |

`signoff/pending` is empty. The figures in this README's first two sections
come from that run; every sign-off figure equals that of the earlier runs
s9, se10 and sm7, whose rows `runs/signoff.csv` holds, and the three final
DEF files are those of runs b47, e30 and m3 byte for byte.

Releases 1.2 (commits 363ad23 and 62d7ba1) and 1.1 (commit 542ade0) stand
at their commits, with the layouts and figures given in their sections
below; main no longer builds those layouts. Runs are listed in
`runs/runs.rst`, this round in `runs/reset_enable.rst`, and the release
runs of earlier releases in `runs/release12.rst` (1.2, section 5),
`runs/signoff_release11.rst` (1.1) and `runs/signoff_release.rst` (1.0).
The core outline (242.244 by 339.12 um, die 246.564 by 343.44 um) is fixed.
The integration notes (`doc/integration.rst`) give the pins, scan chains
and figures of runs b47, e30 and m3.

| Item | State |
|---|---|
| Specification, interface, review record, protocol models | closed; interface sections 3.2, 4.1, 4.3 and 6.2 corrected (commit e1c2683), section 6.2 and 8 state the start across a core reset |
| RTL, all units at full size | closed; changed once after the freeze, in commit c8a0851 |
| Testbench, 12 runs, coverage and mutants | closed; the `core_reset` run writes each enable at 23 positions around the release and holds a start behind a drain; five surviving mutants listed in plan 9.2 |
| Synthesis, scan, placement, clock tree, routing, GDS | closed: full flow in `make gds`, own clock tree with clusters of 26 um, no router violation (run b47) |
| Base sign-off | closed: run s10 gives `SIGNOFF PASS rse: 29 passed` on run b47, release bars and lock included |
| Change-order revision | closed: run e30 built by `make eco` on b47 (71 spare groups), compared, proved equivalent, measured; run se11 gives `SIGNOFF PASS rse_eco: 30 passed` |
| Metal revision | closed: run m3 built by `make metal` on e30 (fix routed on M2 to M4), proved equivalent to the patched RTL and measured; run sm8 gives `SIGNOFF PASS rse_metal: 31 passed` |
| Own measurements | all pass for the three revisions in the release run |
| Hand-off views | 15 of 15 for each revision in the release run |
| Release 1.3, one `make signoff` over all three revisions from one clean clone | closed: commit aabff5f, runs s10, se11 and sm8 |
| Integration notes | closed: pins, scan chains and figures of runs b47, e30 and m3 and of the release run |

## Release 1.3: enable across a core reset

The targets are set against the figures of the release run in the
following table. Sign-off figures are from runs s10, se11 and sm8, and own
measurements (make targets named) from the same `make signoff` on commit
aabff5f (layouts b47, e30 and m3).
Timing is the sign-off command's, on extracted parasitics, with 5% derates
and the SRAM's typical-only view.

| Target | Limit | Base | Change order with spares | Metal revision | Source |
|---|---|---|---|---|---|
| Setup at SS | 0 ps or more; the second stepping with 52% budgets on egr and cpl | +19.0 ps | +12.0 ps | +11.3 ps | s10, se11, sm8 |
| Hold at SS and FF | 0 ps or more | +7.1 ps | +6.8 ps | +6.8 ps | s10, se11, sm8 |
| Record and playback throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s (patched bench) | bench in s10, se11, sm8 |
| Head-of-line latency | 6 cycles | 5 cycles | 5 cycles | 5 cycles | bench in s10, se11, sm8 |
| Bench coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% of the patched RTL | s10, se11, sm8 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | s10, se11, sm8 |
| Gate-level simulation | bench passes on the netlist | 24 of 24 | 24 of 24 | 24 of 24 | s10, se11, sm8 |
| Equivalence | proved | routed netlist to the RTL | to the RTL (also `make eco-equiv-check`) | to the resynthesized and the patched RTL (also `make metal-equiv-check`); the change-order netlist is not (`make metal-change-check`) | s10, se11, sm8 |
| Size | about 80,000 cells, 24 SRAMs | 78,195 synthesized cells, 24 SRAMs | same netlist; 1,775 spares and ties counted apart | 79,374 in the patched RTL's synthesis | s10, se11, sm8 |
| Cells added or moved | 3,301 (3% of release 1.1's base) | n/a | 1,793 (1.59% of the base's 113,027) | none against e30 | `make eco-compare`, se11 and sm8 goals |
| Masks changed | M1 to M4 and V1 to V3 in the metal revision | n/a | all layers (second stepping) | M2 to M4, V1 to V3, M1 at the V1 landings; base layers, M5 to M9, V4 to V9, tree, outline, ports, pins kept | sm8 frozen |
| Spare reach | a group within 40 um of every register, 48 free spares within 80 um | n/a | 39.9 um, 72 (71 groups, 1,704 free) | 39.9 um, 64 (1,651 free) | `make eco-measure`, `make metal-measure` |
| Clock insertion | 380 ps | 362.0, 289.2, 252.8 ps at SS, TT, FF | 362.0, 289.2, 252.8 ps | 362.0, 289.2, 252.8 ps | `make check-clock`, `make eco-clock`, `make metal-clock` |
| Port skew | 37.0 ps | 31.1 ps at SS | 31.2 ps at SS | 31.2 ps at SS | s10, se11, sm8 |
| Static drop | 3% per rail | VDD 2.71%, VSS 2.69% | VDD 2.71%, VSS 2.69% | VDD 2.71%, VSS 2.69% | s10, se11, sm8 |
| Power at the workload | none | 180.52 mW | 180.64 mW | 180.65 mW | s10, se11, sm8 |
| Idle power | 15% of full load | 5.44% | 5.45% | 5.45% (patched bench) | `make check-idle-power`, `make eco-measure`, `make metal-measure` |
| SLVT share | 35% | 10.58% | 10.43% (10.59% without spares) | 10.43% | same |
| Utilization, final | none | 69.95% | 70.17% | 70.17% | same |
| Bumps of the drop | on the M9 straps | 192 VDD, 192 VSS | 192 VDD, 192 VSS | 192 VDD, 192 VSS | same |
| Scan | 16 chains, flushed in simulation | 16 of 16 | 16 of 16 | 16 of 16 | `make check-scan`, `make eco-scan`, `make metal-scan` |
| Reset | no control output unknown after reset | RTL and routed netlist pass | routed netlist passes | routed netlist passes | reset checks |
| DRC and LVS of the GDS | clean | pass | pass | pass | s10, se11, sm8 |
| Patched copy, fault planted | bench fails on the frozen RTL in the copy | n/a | n/a | fails, as it must | sm8 faults |
| Views (GDS, LEF, Liberty SS, TT, FF each mode, netlist, SPEF, SDC) | built and checked | 15 of 15 | 15 of 15 | 15 of 15 | `make views` |

What stays open or weak in this round:

- The metal fix's route needed a second session that released 291 nets
  within 3 um of the router's violations (plan section 11.2, step 6), which
  the router then moved on M2 to M4; their wiring is part of the revision.
  The layout tool gives the fix -2.8 ps setup at SS, where the sign-off
  gives +11.3 ps; the check stage lets a miss of up to 14 ps through.
- The sign-off's DRC samples 175 of 875 windows, so a marker outside them
  is not seen.
- Port skew rose from 19.4 to 31.1 ps at SS (limit 37.0 ps) with the new
  placement, and the base's setup margin fell from +32.5 to +19.0 ps.
- The metal fix now needs 80 um spare hops and an OR term at AOI data gates
  (plan section 11.2), because the start's registers moved 100 um away from
  the counter, and the north band, where the counter stands, holds four of
  the 71 spare groups.
- The changed-cone comparison's list varies between runs (release 1.2);
  the proof of the routed netlist decides.
- The bench's new `core_reset` checks place the release 5 ps after a core
  edge at every position, and do not scan writes earlier in the reset or
  within one cycle of its fall, which interface section 6.2 leaves either
  way. Their bound on the first `rdq` request (6 edges) is the bench's own
  reading, since the specification gives none, and `STATUS` is not read
  during the scan.
- The bound of 11 cycles from acceptance in interface section 4.3 is not
  checked by the bench.
- Release 1.1's and 1.2's other weak points below still stand.

## Release 1.2

Release 1.2 is marked. It keeps release 1.1's base (commit 542ade0, run b44)
byte for byte, adds spare cells to the second stepping, and adds a metal
revision for a third mask set (plan section 11, `runs/release12.rst`). Its
release run was one `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a
clean clone of commit 363ad23 into an empty build folder, beside the lock
folder, so that each sign-off also compared the lock (section 5 of the run
record). It rebuilt the three layouts byte for byte (final DEF of runs b44,
e29 and m1) and passed every step of the base and the change-order
revision. The metal revision's mapping stopped there, because the
changed-cone comparison listed 35 registers where run m1's had listed 32 on
the same netlists; commit 62d7ba1 lets the mapping note such a register and
leaves the decision to the proof of the routed netlist, and the metal steps
and the views were then run again in the same build folder on that commit.
Each `--release` run is a whole sign-off with the release bars added (the
record check against `runs/signoff.csv` and no open item).

| Revision | Stepping | Layout | Release sign-off | Commit | Verdict |
|---|---|---|---|---|---|
| Base | first | b44 (release 1.1, rebuilt byte for byte) | s8 | 363ad23 | `SIGNOFF PASS rse: 29 passed` |
| Change order with spares | second | e29 (rebuilt byte for byte) | se9 | 363ad23 | `SIGNOFF PASS rse_eco: 30 passed` |
| Metal, functional change | second, metal only | m1 (rebuilt byte for byte) | sm4 | 62d7ba1 | `SIGNOFF PASS rse_metal: 31 passed` |

The earlier sign-off runs of this release (se8 and sm2 with `--record`, sm3
with `--release`) gave the same figures and are in the run record, section 4.
The spare cells are counted apart from the design's size, which stays the
synthesized netlist's 78,258 cells: 72 groups of 24 LVT logic cells and one
tie cell each, 1,728 logic spares and 72 ties, placed on free sites by the
change-order placement stage with no other cell moved. The metal revision
used 43 of them (42 logic cells and one group's tie).

The targets are set against the figures of the release run in the following
table. Sign-off figures are from runs s8 and se9 on commit 363ad23 and run
sm4 on commit 62d7ba1; own measurements (make targets named) are from the
same release run, on commit 363ad23 for the base and the change order and
on 62d7ba1 for the metal revision. Timing is the sign-off command's, on
extracted parasitics, with 5% derates and the SRAM's typical-only view.

| Target | Limit | Base | Change order with spares | Metal revision | Source |
|---|---|---|---|---|---|
| Setup at SS | 0 ps or more; both revisions of the second stepping with 52% budgets on egr and cpl | +32.5 ps | +13.1 ps (release 1.1: +15.5, run se5, commit 542ade0) | +14.9 ps; changed registers +18.5 ps (run sm2, build of commit 8cf66e3, scripts up to b048d3e) | s8, se9, sm4 |
| Hold at SS and FF | 0 ps or more | +7.5 ps | +7.5 ps | +7.5 ps | s8, se9, sm4 |
| Record and playback throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s (patched bench) | bench in s8, se9, sm4 |
| Head-of-line latency | 6 cycles | 5 cycles | 5 cycles | 5 cycles | bench in s8, se9, sm4 |
| Bench coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% of the patched RTL | s8, se9, sm4 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | s8, se9, sm4 |
| Gate-level simulation | bench passes on the netlist | 24 of 24 | 24 of 24 | 24 of 24 | s8, se9, sm4 |
| Equivalence | proved | routed netlist to the RTL | to the frozen RTL (also `make eco-equiv-check`) | to the resynthesized and the patched RTL (also `make metal-equiv-check`); the change-order netlist is not (`make metal-change-check`) | s8, se9, sm4 |
| Size | about 80,000 cells, 24 SRAMs | 78,258 synthesized cells, 24 SRAMs | same netlist; spares counted apart | 78,658 in the patched RTL's synthesis | s8, se9, sm4 |
| Cells added or moved | 3% of 110,063 (3,301) | n/a | 1,827 (spares, ties and the change order's own 27) | none against e29 | se9 goal, `make eco-compare`; sm4 goal |
| Masks changed | M1 to M4 and V1 to V3 in the metal revision | n/a | all layers (second stepping) | M1 to M4, V1 to V3; base layers, M5 to M9, V4 to V9, tree, outline, ports, pins kept | sm4 frozen |
| Spare reach | a group within 40 um of every register, 48 free spares within 80 um | n/a | 40.0 um, 68 | 40.0 um, 68 (1,686 free) | `make eco-measure`, `make metal-measure` |
| Clock insertion | 380 ps | 360.7, 285.3, 249.8 ps at SS, TT, FF | 360.7, 285.3, 249.9 ps | 360.7, 285.3, 249.9 ps | `make check-clock`, `make eco-clock`, `make metal-clock` |
| Port skew | 37.0 ps | 19.4 ps at SS | 19.4 ps at SS | 19.4 ps at SS | s8, se9, sm4 |
| Static drop | 3% per rail | VDD 2.77%, VSS 2.89% | VDD 2.77%, VSS 2.89% | VDD 2.77%, VSS 2.89% | s8, se9, sm4 |
| Power at the workload | none | 179.58 mW | 179.71 mW | 179.71 mW | s8, se9, sm4 |
| Idle power | 15% of full load | 5.71% | 5.72% | 5.71% (patched bench) | `make check-idle-power`, `make eco-measure`, `make metal-measure` |
| SLVT share | 35% | 11.80% | 11.63% (11.82% without spares) | 11.63% | same |
| Utilization, final | none | 69.75% | 69.96% | 69.96% | same |
| Bumps of the drop | on the M9 straps | 192 VDD, 192 VSS | 192 VDD, 192 VSS | 192 VDD, 192 VSS | same |
| Scan | 16 chains, flushed in simulation | 16 of 16 | 16 of 16 | 16 of 16 | `make check-scan`, `make eco-scan`, `make metal-scan` |
| Reset | no control output unknown after reset | RTL and routed netlist pass | routed netlist passes | routed netlist passes | reset checks |
| DRC and LVS of the GDS | clean | pass | pass | pass | s8, se9, sm4 |
| Patched copy, fault planted | bench fails on the frozen RTL in the copy | n/a | n/a | fails, as it must | sm4 faults |
| Views (GDS, LEF, Liberty SS, TT, FF each mode, netlist, SPEF, SDC) | built and checked | 15 of 15 | 15 of 15 | 15 of 15 | `make views` in the release run, commit 62d7ba1 |

The views are built into `build/views/base`, `build/views/eco` and
`build/views/metal`, one corner a session, and are not committed.

What stays open or weak in this release:

- One `make signoff` over all three revisions from a single clean clone,
  with no step run again, has not been made: the metal steps ran a second
  time after the mapping fix. A whole release run takes about 4 hours
  on this machine (sign-offs of 74, 67 and 71 minutes), and the sign-offs
  cannot run side by side: the machine's used memory peaked at 28.2, 34.3
  and 31.7 GB of 47 GB during runs s8, se9 and sm4.
- The changed-cone comparison stops at the differences it finds, and gives
  different lists on the same netlists (32 registers in run m1, 35 in the
  release run, `u_playback.pb_done` among them, whose RTL the patch leaves
  alone). The mapping takes only its own list; the proof of the routed
  netlist against the patched RTL decides, and proved every register's
  next state in run sm4.
- The layout tool's extraction times the counter's far bits 13.8 ps short
  of setup at SS, where the sign-off's own gives them 18.5 ps to spare (run
  sm2); the check stage lets a miss of up to 14 ps through to the sign-off.
- The frozen check of the change-order configuration does not list the
  spares under `except`: it counts them as no logic change and failed on the
  entry (run se7), so the goal and the spare check hold them instead.
- Release 1.1's weak points below still stand for the base.

## Release 1.1

Release 1.1 is made of the two revisions in the following table. Both were
built and signed off by one `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean clone of commit 542ade0 into an empty build folder (the release
run, `runs/signoff_release11.rst`). The base's final DEF is that of trial
b43 byte for byte.

| Revision | Stepping | Layout | Sign-off | Commit | Verdict |
|---|---|---|---|---|---|
| Base | first | b44 | s6 | 542ade0 | `SIGNOFF PASS rse: 28 passed` |
| Change order | second | e28 | se5 | 542ade0 | `SIGNOFF PASS rse_eco: 29 passed` |

The release bars were run afterwards on the same build folder, one
configuration at a time, from a clean clone of commit 63b638f:

| Revision | Release run | Command | Commit | Verdict |
|---|---|---|---|---|
| Base | s7 | `signoff run signoff/rse.toml --release` | 63b638f | `SIGNOFF PASS rse: 29 passed` |
| Change order | se6 | `signoff run signoff/rse_eco.toml --release` | 63b638f | `SIGNOFF PASS rse_eco: 30 passed` |

The targets of the statement of work and of the change order are set
against the figures of the release run in the following table. Every figure
is from the release run on commit 542ade0. Timing is from the sign-off
command, on extracted parasitics, at SS for setup and at SS and FF for hold,
with 5% derates and the SRAM's typical-only view, so paths through the SRAMs
are estimates. The own measurements (make targets in the last column) ran in
the same `make signoff` call.

| Target | Limit | Base | Revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps; revision with 52% budgets on egr and cpl | WNS +32.5 ps, both modes | WNS +15.5 ps, both modes (`cpl0_tdata[9]`, with the 52% budget) | s6, se5 |
| Hold at SS and FF | 0 ps or more | +7.5 ps | +7.5 ps | s6, se5 |
| Record throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | bench in s6, se5 |
| Playback throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | bench in s6, se5 |
| Head-of-line latency | 6 cycles | 5 cycles | 5 cycles | bench in s6, se5 |
| Bench coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | s6, se5 |
| Mutants | 85% of 30 and 70% of 20 | 27 of 30, 18 of 20; five known misses in plan 9.2 | 27 of 30, 18 of 20 | s6, se5 |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs | 24 of 24 runs | s6, se5 |
| Equivalence, routed netlist to RTL | proved | proved | proved, by sign-off and `make eco-equiv-check` | s6, se5 |
| Size | about 80,000 cells, 24 SRAMs | 78,258 synthesized cells, 24 SRAMs | same synthesized netlist | s6, se5 |
| Utilization | 63% at the floorplan | 63.0% at the floorplan, 69.75% final | 69.75% final | `make check-utilization`, `make eco-utilization` |
| Outline | 1.4:1, north-south longer, die at most 84,680 um2 | 242.244 x 339.12 um core, 84,679.9 um2 die | unchanged | s6, se5 frozen |
| Cells added or moved | 3% of the base's instances | n/a | 27 of 110,063 (0.02%), 48 resized, none removed | `make eco-compare`, se5 goal |
| SRAMs, clock tree, other pins | unchanged in the revision | n/a | 24 SRAMs and 1,538 pins unchanged; tree, outline and logic frozen | `make eco-compare`, se5 frozen |
| Playback pins | west half of the south edge | west edge | 259 pins from 2.172 to 51.708 um on the south edge | `make eco-compare` |
| SLVT share | 35% of instances | 11.80% of 110,039 | 11.82% of 110,059 | `make check-slvt`, `make eco-measure` |
| Signal layers | M1 to M7; M8, M9 power | M2 to M7; M8, M9 power only | same | b44, e28 |
| Global-route overflow | 0 | 0 tracks | incremental route of the repair round: 352 gcell edges with more wires than free tracks (182 in release 1.0), routed clean by the detailed router | b44, e28 repair stage |
| Router DRC and antennas | clean | 0 and 0 | 0 and 0 | b44, e28 |
| DRC and LVS of the GDS | clean | pass | pass | s6, se5 |
| Clock insertion | 380 ps | 360.7 ps at SS, 285.3 at TT, 249.8 at FF | 360.7 ps at SS, 285.3 at TT, 249.9 at FF | `make check-clock`, `make eco-clock` |
| Port skew at port registers | 5% of the period (37.0 ps) | all 16 clock items pass, 19.4 ps at SS | all 16 clock items pass, 19.4 ps at SS | s6, se5 |
| Idle power | 15% of full load | 5.71% at SS | 5.69% at SS | `make check-idle-power`, `make eco-measure` |
| Static IR drop | 3% per rail | VDD 2.77%, VSS 2.89% at SS | VDD 2.77%, VSS 2.89% at SS | s6, se5 |
| Bump points of the drop | on the layout's M9 straps | 192 VDD, 192 VSS pass | 192 VDD, 192 VSS pass | `make check-bumps`, `make eco-measure` |
| Power at the workload | none | 179.6 mW at SS | 179.7 mW at SS | s6, se5 |
| Scan chains | 16, flushed in simulation | 16 of 16 | 16 of 16 | `make check-scan`, `make eco-scan` |
| Reset, four states | no control output unknown after reset | RTL and routed netlist pass | routed netlist passes | `make reset-check`, `make reset-check-gates` |

The deliverables are listed in the following table.

| Deliverable | State |
|---|---|
| RTL and the bench | in `rtl/`, `tb/`, frozen at commit 934d7ec |
| Specification, interface, review record | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| Integration notes | `doc/integration.rst`: outline, pins by edge, clocks and insertion, resets, scan, port budgets, power grid and bumps, open items, for both revisions |
| GDS, LEF, Liberty (SS, TT, FF, each mode), netlist, SPEF, SDC | built by `make views` into `build/views/base` and `build/views/eco` in the release run; the view check passed all 15 views of each; not committed |
| Sign-off reports | built into `build/signoff/rse` and `build/signoff/rse_eco`; excerpts in `runs/signoff_release11.rst` |
| Layout pictures | `runs/images/routed_b44.png`, `runs/images/clock_tree_b44.png`, `runs/images/routed_e28.png`, `runs/images/drop_s6.png` |

What is not judged or stays weak:

- The clock insertion is 19.3 ps under 380 ps in the released layout (run
  b44), but two placements of slightly different density read 373.9 and
  367.5 ps (runs b45 and b46, made on the flow files of commit 37e8816), so
  about 6 ps remain if the block is laid out again (`runs/clock_insertion.rst`,
  section 7). The tree's trunk and cluster stages are over their budgets in
  plan section 6.2 (360.7 ps against the design aim of 350 ps).
- The static drop on VSS is 2.89% against 3% (run s6, drawn in
  `runs/images/drop_s6.png`), closer than in release 1.0 (2.57%, run s4),
  because the own tree's larger buffers draw more current.
- Five surviving mutants stay as known weaknesses, four with no effect at the
  pins and one that moves a drive's eligibility by two cycles, which the
  interface leaves free (plan section 9.2). The sign-off bars are met.
- The release bars (runs s7 and se6) were run on the release run's build
  folder rather than on a fresh rebuild of commit 63b638f. No build input
  changed between the two commits, and the figures that the record check
  printed equal those of the release run to the digits shown.
- The sign-off DRC ran on 175 of the die's 875 windows, its own sample, and
  left 137,441 (s6) and 137,682 markers (se5) in 14 rules that stock blocks
  break too unjudged. The SRAMs are black boxes there.
- The SRAMs have a typical-only view, so paths through them, their power and
  their share of the drop are estimates. The SPEF views hold one extraction
  under three corner names, since the platform has a single extraction model.

## Release 1.0

Release 1.0 is superseded by release 1.1 and kept here as it was marked.
It is made of the two revisions in the following table. Both were
built and signed off by one `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean clone of commit adfb744 into an empty build folder (the release
run, 2 hours 32 minutes). The flow files are those of commit a487498, and the
release run's layouts equal those of runs b26 and e26 byte for byte in
their final DEF, so the records of those runs describe these layouts.

| Revision | Stepping | Layout | Sign-off | Commit | Verdict |
|---|---|---|---|---|---|
| Base | first | b27 (same DEF as b26) | s4 | adfb744 | `SIGNOFF PASS rse: 27 passed` |
| Change order | second | e27 (same DEF as e26) | se4 | adfb744 | `SIGNOFF PASS rse_eco: 28 passed` |

The targets of the statement of work and of the change order are set
against the figures of the release run in the following table. Every figure
is from the release run on commit adfb744 unless its source names another
run or commit. Timing is
from the sign-off command, on extracted parasitics, at SS for setup and at
SS and FF for hold, with 5% derates and the SRAM's typical-only view, so
paths through the SRAMs are estimates. The own measurements (make targets
named in the last column) ran in the same `make signoff` call, except the
revision's clock insertion, utilization, scan shift and bump points, which
were added later and run on the release run's build folder by `make
eco-clock eco-utilization eco-scan` at commit afe2914 and `make eco-bumps`
at commit 8cf114c.

| Target | Limit | Base | Revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps; revision with 52% budgets on egr and cpl | WNS +16.2 ps, both modes | WNS +12.8 ps, both modes (`egr0_tready` to a clock gate) | s4, se4 |
| Hold at SS and FF | 0 ps or more | +7.3 ps | +7.6 ps | s4, se4 |
| Record throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | bench in s4, se4 |
| Playback throughput | 345.6 Gb/s | 345.6 Gb/s | 345.6 Gb/s | bench in s4, se4 |
| Head-of-line latency | 6 cycles | 5 cycles | 5 cycles | bench in s4, se4 |
| Bench coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | s4, se4 |
| Mutants | 85% of 30 and 70% of 20 | 27 of 30, 18 of 20; five known misses in plan 9.2 | 27 of 30, 18 of 20 | s4, se4 |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs | 24 of 24 runs | s4, se4 |
| Equivalence, routed netlist to RTL | proved | proved | proved, by sign-off and `make eco-equiv-check` | s4, se4 |
| Size | about 80,000 cells, 24 SRAMs | 78,258 synthesized cells, 24 SRAMs | same synthesized netlist | s4, se4 |
| Utilization | 63% at the floorplan | 63.0% at the floorplan, 69.45% final | 69.45% final | `make check-utilization`, `make eco-utilization` |
| Outline | 1.4:1, north-south longer, die at most 84,680 um2 | 242.244 x 339.12 um core, 84,679.9 um2 die | unchanged | s4, se4 frozen |
| Cells added or moved | 3% of the base's instances | n/a | 27 of 111,495 (0.02%), 84 resized, none removed | `make eco-compare`, se4 goal |
| SRAMs, clock tree, other pins | unchanged in the revision | n/a | 24 SRAMs and 1,538 pins unchanged; tree, outline and logic frozen | `make eco-compare`, se4 frozen |
| Playback pins | west half of the south edge | west edge | 259 pins from 2.172 to 51.708 um on the south edge | `make eco-compare` |
| SLVT share | 35% of instances | 11.43% of 111,471 | 11.44% of 111,483 | `make check-slvt`, `make eco-measure` |
| Signal layers | M1 to M7; M8, M9 power | M2 to M7; M8, M9 power only | same | b27, e27 |
| Global-route overflow | 0 | 0 tracks; 10,271 with a quarter of the tracks held back | incremental route of 446 nets: one gcell edge 1 track over its adjusted capacity, with free tracks left | b27; margin by `make check-route-margin` on b26 (commit a487498); e27 place stage |
| Router DRC and antennas | clean | 0 and 0 | 0 and 0 | b27, e27 |
| DRC and LVS of the GDS | clean | pass | pass | s4, se4 |
| Clock insertion | 380 ps | 394.4 ps at SS (open), 309.6 at TT, 267.4 at FF | 394.4 ps at SS (open), 309.8 at TT, 267.6 at FF | `make check-clock`, `make eco-clock` |
| Port skew at port registers | 5% of the period (37.0 ps) | all 16 clock items pass, 33.6 ps at SS | all 16 clock items pass, 33.4 ps at SS | s4, se4 |
| Idle power | 15% of full load | 4.44% at SS | 4.43% at SS | `make check-idle-power`, `make eco-measure` |
| Static IR drop | 3% per rail | VDD 2.76%, VSS 2.57% at SS | VDD 2.76%, VSS 2.57% at SS | s4, se4 |
| Bump points of the drop | on the layout's M9 straps | 192 VDD, 192 VSS pass | 192 VDD, 192 VSS pass | `make check-bumps`, `make eco-bumps` |
| Power at the workload | none | 168.7 mW at SS | 168.8 mW at SS | s4, se4 |
| Scan chains | 16, flushed in simulation | 16 of 16 | 16 of 16 | `make check-scan`, `make eco-scan` |
| Reset, four states | no control output unknown after reset | RTL and routed netlist pass | routed netlist passes | `make reset-check`, `make reset-check-gates` |
| Change-order budgets bind (review DR-9) | 52% entries fail the base SDC | n/a | fail as expected | se1 (base b8, commit b8108de) |

The deliverables are listed in the following table.

| Deliverable | State |
|---|---|
| RTL and the bench | in `rtl/`, `tb/`, frozen at commit 934d7ec |
| Specification, interface, review record | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| Integration notes | `doc/integration.rst`: outline, pins by edge, clocks and insertion, resets, scan, port budgets, power grid and bumps, open items, for both revisions |
| GDS, LEF, Liberty (SS, TT, FF, each mode), netlist, SPEF, SDC | built by `make views` into `build/views/base` and `build/views/eco` in the release run, and the view check passed all 15 views of each; not committed |
| Sign-off reports | built into `build/signoff/rse` and `build/signoff/rse_eco`; excerpts in `runs/signoff_release.rst` |
| Layout pictures | `runs/images/routed_b26.png`, `runs/images/routed_e26.png`, `runs/images/drop_s3.png` |

What is not signed off, and why:

- Clock insertion, both revisions: 394.4 ps at SS against 380 ps (309.6 ps
  at TT and 267.4 ps at FF pass). The tree builder detours around the macro
  array, and the figure moved between 390 and 415 ps with the placement; a
  fixed trunk in three forms and four changes to the builder's own tree were
  all later (`runs/clock_insertion.rst`). The revision keeps the base's tree,
  as the change order requires, so the top-level spine must match 394.4 ps,
  not 380 ps (`doc/integration.rst`, section 4.2).
- Five surviving mutants stay as known misses, four with no effect at the
  pins and one that moves a drive's eligibility by two cycles, which the
  interface leaves free (plan section 9.2). The sign-off bars are met.
- `signoff run --release` was not run, because the two items above are open
  in `signoff/pending`.
- The sign-off DRC ran on 175 of the die's 875 windows, its own sample, and
  left 139,240 (s4) and 139,554 (se4) markers in 14 rules that stock blocks
  break too unjudged. The SRAMs are black boxes there.
- The SRAMs have a typical-only view, so paths through them, their power and
  their share of the drop are estimates. The SPEF views hold one extraction
  under three corner names, since the platform has a single extraction model.
- The lock check is not applicable in a clean clone without the lock folder
  beside it; in the working tree it passed for both configurations on
  commit afe2914, whose limits files are those of commit adfb744.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, pipelines, clocking, scan, floorplan, power grid, drive count, protocol model |
| `doc/interface.rst` | ports, registers, ordering and reset behaviour, the reference for verification |
| `doc/integration.rst` | outline, pins by edge for the three revisions, clocks, resets, scan, port budgets, power and open items for the chip team |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table, records of the runs that decided something, sign-off excerpts and pictures |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, with versions and the step each runs |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout, rumur for the protocol
models, the four tools listed in `tools/README.rst`, and the sign-off command
`signoff`, which is required: only its verdict signs the design off.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan, power grid, scan, placement and repair, with pictures |
| `make groute` | global route of the placement, for judging the floorplan |
| `make route` | clock tree (the project's own, plan section 6.2), global and detailed routing, routed repair |
| `make gds` | fill, final views, GDS, the routed picture and the clock tree picture |
| `make signoff` | everything above, the sign-off command and the own measurements of the base, then the change-order and metal revisions, each with its checks and its own sign-off, and the views of all three |
| `make measure` | SLVT share, utilization, clock insertion, idle power, bump points, route margin |
| `make check-scan` | shift simulation through all 16 scan chains |
| `make reset-check`, `make reset-check-gates` | four-state reset simulation of the RTL and of the routed netlist |
| `make eco` | the change-order revision from the base's routed database, to GDS |
| `make eco-compare`, `make eco-equiv-check`, `make eco-measure`, `make eco-clock`, `make eco-scan` | layout comparison, equivalence, own measurements (idle power, SLVT share, utilization, bump points), clock insertion and scan shift of the revision |
| `make eco-signoff` | the sign-off command on the revision |
| `make metal` | the metal revision from the change-order revision's routed database: patched sources, resynthesis, changed cone, mapping onto spares, routing of the changed nets on M2 to M4 (a second session releasing the neighbours of violations), check, GDS |
| `make metal-equiv-check`, `make metal-change-check`, `make metal-measure`, `make metal-clock`, `make metal-scan`, `make metal-reset`, `make metal-signoff` | proofs, own measurements, clock insertion, scan shift, reset check and sign-off of the metal revision |
| `make views` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF and SDC of every revision (`REVISION` picks some) |
| `make model` | Murphi models of the playback protocol (outside CI, about 5 minutes) |
| `make ci` | the landing checks, as CI runs them |

`build/` may be a link to a cache folder. Every stage is rerun when the content
of its inputs changes.

## Test

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on the RTL beside the layout flow at full
size through detailed routing and the routed repair, then the early sign-off
on the placed design, the floorplan check, the routed layout check (macros,
supplies, unrouted nets, router violations and slack against
`signoff/pending`) and the equivalence proof of the routed netlist against
the RTL, and ends with a line of the form `N passed, N failed`.

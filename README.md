# Dianthus-RSE

Dianthus-RSE is the RAID striping and playback reorder engine of a wideband IQ
recorder ASIC. It records a 256-bit AXI4-Stream as 512-byte units striped
with rotating XOR parity over 16 drive queues, sends them on two egress
ports, and plays a recording back in order from drive completions that arrive
out of order. It is one flat level, top module `rse`, in ASAP7 at 1.35 GHz,
with 24 single-port 64x256 SRAMs.

![Routed layout](runs/images/routed.png)

## Status

The design is not signed off. The full-size block is routed to GDS with no
router violation, and the second full sign-off run (s2) passed 26 checks and
failed two: the static drop, and the port skew of 5 of 1,977 port registers,
led by the last flop of scan chain 5. These and the clock insertion delay
miss their limits and stand in `signoff/pending` with their figures and
causes.

The RTL is frozen at commit 934d7ec. The core outline that 63% utilization
of the frozen netlist gives at 1.4:1 (242.244 by 339.12 um) is fixed in the
Makefile, and later RTL changes need a reason from a report, a review or a
failing test. Every figure below comes from the run named in its row, on
commit ec3b433 (layout run b8, sign-off run s2) unless the row says
otherwise. Runs are listed in `runs/runs.rst`.

| Item | State |
|---|---|
| Specification, interface, review record, protocol models | closed |
| RTL, all units at full size | closed, frozen |
| Testbench, 12 runs, coverage and mutants | closed; known misses in the plan and `signoff/pending` |
| Synthesis, scan, placement, clock tree, routing, GDS | closed: full flow in `make gds`, no router violation |
| Full sign-off run | open: run s2 fails the static drop and the port skew (`runs/signoff_second.rst`) |
| Own measurements | all written and run by `make signoff`; clock insertion misses at SS (`runs/own_checks.rst`) |
| Change order revision | not started |

## Targets and results

The targets of the statement of work are set against the latest figures in
the following table. Timing is from the sign-off run, on extracted
parasitics, at SS for setup and at SS and FF for hold, with 5% derates and
the SRAM's typical-only view, so paths through the SRAMs are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps | WNS +24.9 ps, both modes | s2 |
| Hold at SS and FF | 0 ps or more | +3.1 ps | s2 |
| Record throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Playback throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Head-of-line latency | 6 cycles | 5 cycles | bench `workload`, `hol` |
| Bench coverage | 90% of lines and branches | met, in CI | s2, CI |
| Mutants | 85% of 30 and 70% of 20 | met; 5 known misses listed in the plan | s2, CI |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs | s2 |
| Size | about 80,000 cells, 24 SRAMs | 78,258 synthesized cells, 24 SRAMs | s2 |
| Utilization | 63% at the floorplan | 63.0% at the floorplan, 69.5% final | b8, `make check-utilization` |
| Outline | 1.4:1, north-south longer | 242.244 x 339.12 um core, fixed at RTL freeze | b8 |
| SLVT share | 35% of instances | 11.1% of 112,381 standard cells | b8, `make check-slvt` |
| Signal layers | M1 to M7; M8, M9 power | M2 to M7 routed; M8, M9 power only | b8 |
| Global-route overflow | 0 | 0 tracks | b8 |
| Router DRC and antennas | clean | 0 and 0 | b8 |
| DRC and LVS of the GDS | clean | pass | s2 |
| Equivalence, routed netlist to RTL | proved | proved | CI rehearsal, s2 |
| Clock insertion | 380 ps | 391.7 ps at SS (open), 311.4 at TT, 270.3 at FF | b8, `make check-clock` |
| Idle power | 15% of full load | 4.27% at SS | b8, `make check-idle-power` |
| Static IR drop | 3% per rail | VDD 7.41%, VSS 7.16% at SS (open); median 1.1% | s2 |
| Port skew at port registers | 5% of the period (37.0 ps) | 46.9 ps at SS, 39.5 ps at TT (open) | s2 |
| Power at the workload | none | 168.1 mW at SS, SRAMs at 1.8 mW each | s2 |
| Scan chains | 16, flushed in simulation | 16 of 16 pass | b8, `make check-scan` |
| Change-order budgets (52%) | met by the base layout | not measured | |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, pipelines, clocking, floorplan, power grid, drive count, protocol model |
| `doc/interface.rst` | ports, registers, ordering and reset behaviour, the reference for verification |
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
| `make route` | clock tree, global and detailed routing, routed repair |
| `make gds` | fill, final views, GDS and the routed picture |
| `make signoff` | everything above, the sign-off command and the own measurements |
| `make measure` | SLVT share, utilization, clock insertion, idle power, bump points |
| `make check-scan` | shift simulation through all 16 scan chains |
| `make reset-check` | four-state reset simulation of the top |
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

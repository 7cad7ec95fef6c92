# Dianthus-RSE

Dianthus-RSE is the RAID striping and playback reorder engine of a wideband IQ
recorder ASIC. It records a 256-bit AXI4-Stream as 512-byte units striped
with rotating XOR parity over 16 drive queues, sends them on two egress
ports, and plays a recording back in order from drive completions that arrive
out of order. It is one flat level, top module `rse`, in ASAP7 at 1.35 GHz,
with 24 single-port 64x256 SRAMs. Two revisions are delivered: the base for
the first stepping, and a change-order revision for the second, which moves
the playback pins to the south edge and gives the egress and completion
ports 52% of the period in external delay.

![Routed layout of run b26](runs/images/routed_b26.png)

The change-order revision (run e26) is drawn in `runs/images/routed_e26.png`,
and the static drop of sign-off run s3 in `runs/images/drop_s3.png`.

## Status

The sign-off command passes: sign-off run s3 on the layout of run b26 ended
`SIGNOFF PASS rse: 28 passed` (setup +16.2 ps, hold +7.3 ps, static drop
2.76% and 2.57%, port skew within 5% of the period at every corner). The
block is still not signed off against the statement of work as a whole,
because the project's own clock insertion check misses its 380 ps at SS
(394.4 ps), after the attempts recorded in `runs/clock_insertion.rst`, and
stays in `signoff/pending`. The change-order revision is built on the same
base and meets its 52% budgets in the flow, but its own sign-off run was not
made, so release 1.0 is not marked. `make signoff` now goes on to the
revision's build, checks and sign-off and the views of both revisions; run
s3 was made before those steps were added, and the revision's steps were run
one by one (run e26).

The RTL is frozen at commit 934d7ec. The core outline (242.244 by 339.12 um,
die 246.564 by 343.44 um) is fixed. Every figure below comes from the run
named in its row, on commit a487498 (layout run b26, sign-off run s3,
change-order run e26) unless the row says otherwise. Runs are listed in
`runs/runs.rst`.

| Item | State |
|---|---|
| Specification, interface, review record, protocol models | closed |
| RTL, all units at full size | closed, frozen |
| Testbench, 12 runs, coverage and mutants | closed; five surviving mutants listed with their effect in plan 9.2 |
| Synthesis, scan, placement, clock tree, routing, GDS | closed: full flow in `make gds`, no router violation |
| Full sign-off run | closed: run s3 gives SIGNOFF PASS, 28 checks (`runs/signoff_third.rst`) |
| Static drop | closed: VDD 2.76%, VSS 2.57% at SS in run s3 (`runs/static_drop.rst`) |
| Port skew | closed: all 16 clock items pass in run s3 (`runs/port_skew.rst`) |
| Clock insertion | open: 394.4 ps at SS against 380 ps after the attempts in `runs/clock_insertion.rst` |
| Own measurements | all run by `make signoff`; clock insertion misses at SS (`runs/own_checks.rst`) |
| Change-order revision | built, compared, proved equivalent and measured; its full sign-off (`make eco-signoff`) not run (`runs/eco_rounds.rst`) |
| Hand-off views and integration notes | built by `make views` for both revisions; `doc/integration.rst` |
| Release 1.0 | not marked: the clock insertion target is missed and the revision's sign-off was not run, so `signoff run --release` was not run |

## Targets and results

The targets of the statement of work are set against the latest figures in
the following table. Timing is from the sign-off run, on extracted
parasitics, at SS for setup and at SS and FF for hold, with 5% derates and
the SRAM's typical-only view, so paths through the SRAMs are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps | WNS +16.2 ps, both modes | s3 |
| Hold at SS and FF | 0 ps or more | +7.3 ps | s3 |
| Record throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Playback throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Head-of-line latency | 6 cycles | 5 cycles | bench `workload`, `hol` |
| Bench coverage | 90% of lines and branches | met, in CI | s3, CI |
| Mutants | 85% of 30 and 70% of 20 | 27 of 30, 18 of 20; five known misses in plan 9.2 | s3, CI |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs | s3 |
| Size | about 80,000 cells, 24 SRAMs | 78,258 synthesized cells, 24 SRAMs | s3 |
| Utilization | 63% at the floorplan | 63.0% at the floorplan, 69.45% final | b26, `make check-utilization` |
| Outline | 1.4:1, north-south longer, die at most 84,680 um2 | 242.244 x 339.12 um core, 84,679.9 um2 die | b26 |
| SLVT share | 35% of instances | 11.43% of 111,471 standard cells | b26, `make check-slvt` |
| Signal layers | M1 to M7; M8, M9 power | M2 to M7 routed; M8, M9 power only | b26 |
| Global-route overflow | 0 | 0 tracks; 10,271 with a quarter of the tracks held back | b26, `make check-route-margin` |
| Router DRC and antennas | clean | 0 and 0 | b26 |
| DRC and LVS of the GDS | clean | pass | s3 |
| Equivalence, routed netlist to RTL | proved | proved | s3, CI |
| Clock insertion | 380 ps | 394.4 ps at SS (open), 309.6 at TT, 267.4 at FF | b26, `make check-clock` |
| Port skew at port registers | 5% of the period (37.0 ps) | within the limit at SS, TT and FF, all 16 clock items pass | s3 |
| Idle power | 15% of full load | 4.44% at SS | b26, `make check-idle-power` |
| Static IR drop | 3% per rail | VDD 2.76%, VSS 2.57% at SS; medians 1.09% and 0.84% | s3 |
| Power at the workload | none | 168.7 mW at SS, SRAMs at 1.8 mW each | s3 |
| Scan chains | 16, flushed in simulation | 16 of 16 pass | b26, `make check-scan` |
| Reset, four states | no control output unknown after reset | RTL and routed netlist pass | b26, `make reset-check`, `make reset-check-gates` |
| Change-order budgets (52%) | met by the revision | see the revision's table | e26 |

The change-order revision (run e26, `make eco` on the base of run b26) is
given in the following table, from the flow's own timing at SS and FF on
extracted routes and the own checks. Its sign-off was not run in full; the
partial runs se1 to se3 on the earlier base b8 are in `runs/eco_rounds.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 52% budgets | 0 ps or more | +16.9 ps (flow) | e26 |
| Hold at FF | 0 ps or more | +10.1 ps (flow) | e26 |
| Cells added or moved | 3% of the base's instances | 27 of 111,495 (0.02%), 84 resized | e26, `make eco-compare` |
| SRAMs and other pins | unchanged | 24 SRAMs and 1,538 pins unchanged | e26, `make eco-compare` |
| Equivalence to the RTL | proved | proved | e26, `make eco-equiv-check` |
| Idle power | 15% of full load | 4.43% at SS | e26, `make eco-measure` |
| SLVT share | 35% of instances | 11.44% | e26, `make eco-measure` |
| Reset, four states, routed netlist | no unknown control output | pass | e26 |
| Budgets bind (review DR-9) | 52% entries fail the base SDC | fail as expected | se1 (base b8, revision files of commit b8108de) |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, pipelines, clocking, scan, floorplan, power grid, drive count, protocol model |
| `doc/interface.rst` | ports, registers, ordering and reset behaviour, the reference for verification |
| `doc/integration.rst` | outline, pins by edge for both revisions, clocks, resets, scan, port budgets, power and open items for the chip team |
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
| `make signoff` | everything above, the sign-off command and the own measurements of the base, then the change-order revision with its checks and its own sign-off, and the views of both |
| `make measure` | SLVT share, utilization, clock insertion, idle power, bump points, route margin |
| `make check-scan` | shift simulation through all 16 scan chains |
| `make reset-check`, `make reset-check-gates` | four-state reset simulation of the RTL and of the routed netlist |
| `make eco` | the change-order revision from the base's routed database, to GDS |
| `make eco-compare`, `make eco-equiv-check`, `make eco-measure`, `make eco-clock`, `make eco-scan` | layout comparison, equivalence, own measurements (idle power, SLVT share, utilization), clock insertion and scan shift of the revision |
| `make eco-signoff` | the sign-off command on the revision |
| `make views` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF and SDC of both revisions |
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

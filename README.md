# Dianthus-RSE

Dianthus-RSE is the RAID striping and playback reorder engine of a wideband IQ
recorder ASIC. It records a 256-bit AXI4-Stream as 512-byte units striped
with rotating XOR parity over 16 drive queues, sends them on two egress
ports, and plays a recording back in order from drive completions that arrive
out of order. It is one flat level, top module `rse`, in ASAP7 at 1.35 GHz,
with 24 single-port 64x256 SRAMs.

![Placed layout](runs/images/placed.png)

## Status

The design is not signed off. The whole RTL at `NUM_DRIVES` = 16 passes every
testbench run in both simulators, the mutant check runs in CI, and the design
is placed at full size on the planned floorplan and judged at global route.
Clock tree, detailed routing, GDS and the full sign-off run have not been
made yet. Every figure below comes from the run named in its row, on commit
6d51a07 (run c4, a clean clone run as CI runs it) unless the row says
otherwise.

| Item | State |
|---|---|
| Specification, interface, review record, protocol models | closed |
| RTL, all units at full size | closed, not frozen |
| Testbench, 12 runs, Verilator and four-state | closed; known misses in the plan and `signoff/pending` |
| Synthesis and placement at full size | closed |
| Global route | open: 11,219 tracks of overflow, mostly in the channels |
| Scan chains | stitched by location; shift simulation not written |
| Clock tree, routing, GDS, full sign-off | open: stages written, the first tree misses the insertion limit (runs/) |
| Own measurements (clock insertion, idle power, IR drop, clock slew) | open |
| Change order revision | not started |

## Targets and results

The targets of the statement of work are set against the latest figures in
the following table. "Placed" figures are at the slow corner with 5% derates
and 22 ps of uncertainty, with ideal clocks, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.35 GHz (740.7 ps) | placed WNS +5.7 ps, TNS 0 | c4 |
| Hold | 0 ps or more | placed +16.5 ps | c4 |
| Record throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Playback throughput | 345.6 Gb/s | 345.6 Gb/s | bench `workload` |
| Head-of-line latency | 6 cycles | 5 cycles | bench `workload`, `hol` |
| Bench coverage | 90% of lines and branches | 100% and 100% (not yet in CI) | bench, commit b656f1e |
| Mutants | 26 of 30 and 14 of 20 caught | both bars met; 5 known misses listed in the plan | bench, commit b656f1e |
| Size | about 80,000 cells, 24 SRAMs | 78,430 cells, 32,428 registers, 24 SRAMs | c4 synthesis |
| Utilization at floorplan | 63% | 63.0% (68.0% placed) | c4 |
| Outline | 1.4:1, north-south longer | 241.6 x 338.3 um core | c4 |
| SLVT share | 35% of instances | 5.0% of synthesized cells | c4 synthesis |
| Signal layers | M1 to M7 | M2 to M7 set in the flow | c4 |
| Global-route overflow | 0 | 11,219 tracks | c4 |
| Equivalence, placed netlist to RTL | proved | proved | c4 |
| Clock insertion | 380 ps | 411.6 ps at SS, placement estimates (open) | `make check-clock` on c4 |
| Idle power | 15% of full load | not measured | |
| Static IR drop | 3% per rail | not measured | |
| Change-order budgets (52%) | met by the base layout | not measured | |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, pipelines, clocking, floorplan, drive count, protocol model |
| `doc/interface.rst` | ports, registers, ordering and reset behaviour, the reference for verification |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table and the records of runs that decided something |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, with versions |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout, rumur for the protocol
models, the four tools listed in `tools/README.rst`, and the sign-off command
`signoff`, which is required: only its verdict signs the design off.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan, power grid, scan, placement and repair, with pictures |
| `make groute` | global route for judging the floorplan |
| `make reset-check` | four-state reset simulation of the top |
| `make model` | Murphi models of the playback protocol (outside CI, about 5 minutes) |
| `make ci` | the landing checks, as CI runs them |

`build/` may be a link to a cache folder. Every stage is rerun when the content
of its inputs changes.

## Test

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks on the RTL beside the layout flow at full size through
global route, then the early sign-off on the placed design, the floorplan
check and the equivalence check of the placed netlist against the RTL, and
ends with a line of the form `N passed, N failed`.

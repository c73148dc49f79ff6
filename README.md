# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `fifth-route` (RTL of commit b849889, flow of commit c1f1027).

## Targets and results

Each figure names the run that gave it; `runs/` gives each run's commits and records.
`fifth-route` is the frozen RTL's latest routed layout, made by the make targets of the flow,
with a whole sign-off run recorded in `runs/signoff.csv`. `fifth-route-b` is the same routed
layout with the routed timing repair run again under the func constraints as sign-off reads them
(the flow's current `flow/repair.tcl`); only its timing checks have been run. The design is not
signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 81.84 MHz (12.218 ns) at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | not met: WNS -0.262 ns in func at ss, 5 of 27,355 endpoints (lane history to lane accumulator) | sign-off on `fifth-route` |
| | -0.239 ns, 6 endpoints (the same paths), after the routed repair under the func constraints | sign-off timing checks on `fifth-route-b` |
| Hold 50 ps uncertainty, every corner | passes in func and shift at every corner | sign-off on `fifth-route` |
| Register port 20 MHz, 1.5 ns uncertainty | reg_clk paths pass | sign-off on `fifth-route` |
| Port budgets (5.5, 6.5, 20, 6.0 ns) and port skew | pass in func and shift | sign-off on `fifth-route` |
| Insertion delay at most 3.8 ns, skew 0.7 ns | insertion met, skew not: 3.453 and 0.787 ns at ss (extracted, OCV in), 3 region inputs at 0.926 ns of slew on one 3.6 mm branch wire; tt 2.038 and 0.561 ns, ff 1.384 and 0.408 ns | `make clock-insertion` on `fifth-route` |
| Clock-pin slew 150 ps at tt | passes | sign-off on `fifth-route` |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,507 and 1,508 flops, every bit shifted right in the gate-level simulation; 38 clock gates, cloned in layout | `make scan-shift` on `fifth-route` |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um, 45.0% at floorplan, 49.1% routed | `fifth-route` |
| Pins west and south only, clk southmost west | floorplan check passes on the routed database | `fifth-route` |
| Signals met1 to met4, grid met4 and met5 | routing, DRC and LVS pass | sign-off on `fifth-route` |
| Antenna rule | passes (4,969 diodes) | sign-off on `fifth-route` |
| Slew 0.75 ns and pin loads | not met: 103 pins over 0.75 ns at ss (worst 1.119 ns), 1 at tt; one SRAM output load 28.48 fF against 27.56 | sign-off on `fifth-route` |
| Global route without overflow (R8) | not met: 53 single-track overflows along the macros' top edges, cleared by the detailed router | `fifth-route` |
| Static IR drop within 3% per rail | passes, fed over all met5 pin shapes: an estimate until the top's feed points are given | sign-off on `fifth-route` |
| About 38,000 placed cells (ceiling 76,000) | 42,439 synthesized, 55,912 routed with 4,969 antenna diodes, at NUM_LANES = 2 | `fifth-route` |
| Sustained rate 16.368 Msps per active slot | 16.369 (`bench_sustained_msps`) | sign-off bench, RTL b849889 |
| Bench, mutants, coverage | bench, gatesim, mutants and coverage pass | sign-off on `fifth-route` |
| Power (workload run) | 149.9 mW (the macros by their Liberty and the specification's 4 and 3 mW each: an estimate) | sign-off on `fifth-route` |
| No control output unknown after reset | passes (512 clocks after reset) | `make four-state` on `fifth-route` |

## State

RTL freeze is declared at commit b849889: from there an RTL change needs a reason from a report,
a review finding or a failing test, and CI runs coverage with its sign-off checks. The outline,
macro placement and clock tree are recorded in `doc/specification.rst`.

The frozen RTL's latest layout, `fifth-route` (`runs/fifth-route.rst`), was built stage by stage
with the make targets of the flow and has a whole sign-off run. Its misses stand in
`signoff/pending` with figure and cause: setup (-0.262 ns), slew and one SRAM output load, and the
clock skew at ss (0.787 ns, on one long branch wire). Hold in both modes, port skew and antennas,
open in `fourth-route-b`, now pass. `fifth-route-b` repeats the routed repair with the func
constraints as sign-off reads them (`flow/repair.tcl` as committed): setup improves only to -0.239
ns, though the flow's own extracted timing read +0.115 ns after its repair, so the next closure
work is to find that gap between the flow's timing and sign-off's on the lane accumulators'
ripple-carry paths. Figures of `fifth-route` come from the flow of commit c1f1027, those of
`fifth-route-b` from the flow of the commit that records it.

The eco revision (round-robin bank arbiters) has its RTL patch, proof, bench cases and bench
(`make eco-rtl eco-proof eco-bench`, in CI), its sign-off configuration
(`signoff/sqm_array_eco.toml`) and its layout script (`make eco-synth eco-layout eco-gds`).
The layout script was tried on `fourth-route-b` and run on `fifth-route-b` (`runs/eco-trial.rst`):
25 cells added, 1 resized, 1 moved; equivalence to the patched RTL, the frozen items and the ECO
goals pass, scan shift passes, and slack and slew miss as in the base, plus one rerouted request
net (`dump_valid[2]`, 1.38 ns of slew). Its DRC, LVS and RTL checks have not been run.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus, sby with z3, Python 3 with numpy,
and the sky130A kit with its SRAM macros under `$PDK_ROOT`. `build/` holds every generated file and
is never committed.

The test command is `.ci/run`, which CI runs on a clean checkout. It calls `make ci`, which runs:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make model-test` | self-checks of the reference model |
| `make bank-test`, `make bank-proof` | bank unit bench, and the proof of its sums (smtbmc, z3) |
| `make eco-rtl eco-lint eco-proof eco-bench` | the eco revision's patched RTL copy, its lint, the proof of its round-robin arbiter (abc pdr) and every bench run on it |
| `make signoff-ci` | `signoff run signoff/sqm_array.toml --only lock,design,bench,mutants,coverage` |
| `make flow-ci` | synthesis, floorplan and global placement, with the constraint and floorplan checks |
| `make early` | `signoff run --early` on the placed database |

`make bench` runs the testbench runs directly, and `make cases` regenerates the test cases from
the model. `make signoff` is the one target that rebuilds every result from committed files: the
flow to GDS and the views, the eco revision's layout, the sign-off command on both revisions, and
the project's own checks (`scan-shift` on both netlists, `four-state`, `clock-insertion`, and the
floorplan check on the routed database). It takes hours and runs outside CI; it has not been run
end to end as one target.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

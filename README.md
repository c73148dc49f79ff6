# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `second-route` (RTL of commit 7b4ab20, flow of commit 1aa600a).

## Targets and results

Each figure names the run that gave it; the run records in `runs/` give the commit each run built.
The layout figures come from `second-route`, whose RTL predates the byte-wise lane NCO of commit
b849889 (the frozen RTL); the layout of the frozen RTL stopped at global route (`third-route`).
The design is not signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 81.84 MHz (12.218 ns) at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | not met: WNS -3.05 ns in func at ss (scan inputs under their old 10 ns func budget, since changed), carrier NCO -0.90 ns (rewritten since); frozen RTL: -0.099 ns placed, -0.146 ns after the tree, -0.236 ns after global-route repair (3 endpoints) | sign-off on `second-route`; `third-route` |
| Hold 50 ps uncertainty, every corner | not met: -0.245 ns in shift (reg_req to reg_ack), -0.004 ns in func at ff | sign-off on `second-route` |
| Register port 20 MHz, 1.5 ns uncertainty | reg_clk paths pass | sign-off on `second-route` |
| Port budgets (5.5, 6.5, 20, 6.0 ns) | met in both modes; one port register (core reset synchronizer) 0.51 ns from the mean arrival, against 0.5 | sign-off on `second-route` |
| Insertion delay at most 3.8 ns, skew 0.7 ns | not met: 4.70 ns and 1.09 ns at ss (extracted, OCV in); tt 2.73 ns and 0.714 ns; ff 1.81 ns and 0.48 ns | `make clock-insertion` on `second-route` |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,504 and 1,505 flops, all shifting in the gate-level simulation; 38 clock gates, cloned in layout | `make scan-shift` on `second-route` |
| Rectangle 1.5:1, 45% at the start | core 3,253.12 x 2,167.84 um, 45.0% at floorplan, 48.9% routed | sign-off on `second-route` |
| Pins west and south only, clk southmost west | floorplan check passes | `make flow-ci` |
| Signals met1 to met4, grid met4 and met5 | routed on met1 to met4, 0 router violations, DRC and LVS clean | sign-off on `second-route` |
| Global route without overflow (R8) | 0 overflow on the 148.8 um bank 0-1 channel; the frozen RTL's placement overflowed by 98 edges at bank 1's read edge, left to the detailed router | `second-route`; `third-route` |
| Static IR drop within 3% per rail | 0.05% (0.95 mV), fed over all met5 pin shapes: an estimate until the top's feed points are given | sign-off on `second-route` |
| About 38,000 placed cells (ceiling 76,000) | 42,546 synthesized, 58,048 placed with 1,496 antenna diodes, at NUM_LANES = 2 | sign-off on `second-route` |
| Sustained rate 16.368 Msps per active slot | 16.369 (`bench_sustained_msps`) | sign-off bench, RTL b849889 |
| Bench, mutants, coverage | bench passes on RTL and on both netlists (gatesim); mutants 93.3% and 85.0%; lines 98.9%, branches 97.7% | sign-off on `second-route` with RTL b849889 |
| No control output unknown after reset | passes (irq, reg_ack, every macro select and write enable) | `make four-state` on `second-route` |
| Power (workload run) | 142.2 mW, of it 80.7 mW in the macros (their Liberty and the specification's 4 and 3 mW each: an estimate) | sign-off on `second-route` |

## State

RTL freeze is declared at commit b849889: from there an RTL change needs a reason from a report,
a review finding or a failing test, and CI runs coverage with its sign-off checks. The outline,
macro placement and clock tree are recorded in `doc/specification.rst`.

The flow now runs from RTL to GDS (the hand-off views target and `make signoff` as one target
are written but have not been run end to end), and the first whole sign-off run, on
`second-route`, passed lock, design, bench, coverage, mutants, gatesim, size, structure, equiv,
placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, constrained and
exceptions. Open, each with its figure and cause in `signoff/pending`:

- Clock tree: insertion 4.70 ns and skew 1.09 ns at ss, leaf clock-pin slew up to 683 ps at tt
  and the distribution inverter's output at 0.83 ns. The flow's own tree
  (`runs/clock-tree.rst`) needs repeaters on its long nets and leaves no wider than about 120 um.
- Timing, electrical and antenna misses of `second-route`, each with a flow fix made since but
  not yet run to the end (scan input budget, slew repair after the diodes, routed repair in both
  modes, more antenna rounds); the carrier NCO was rewritten (b849889).
- Crossings: two chains end on register-port flops, which the check reads as crossings into
  scan_out.
- The layout of the frozen RTL (`third-route`) reached global route and repair (-0.236 ns, 98
  overflow edges at bank 1's read edge, where the SRAM pins reach below the gcell line) and then
  stopped in the incremental route (GRT-0232); it is not routed, so no sign-off run covers the
  frozen RTL yet. The record in `runs/signoff.csv` and
  the ECO revision are not done.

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
flow to GDS and the views, the sign-off command, and the project's own checks (`scan-shift`,
`four-state`, `clock-insertion`, and the floorplan check on the routed database). It takes hours
and runs outside CI.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

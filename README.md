# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Placement of sqm_array: the bank array of eight 512x32 macros in the east, state and results macros beside it, lanes in the west](runs/placement.png)

Placement after global placement and repair, run `second-placement` (commit b5a797e).

## Targets and results

Figures come from the runs named beside them; the commit is the one each run built. README figures as of the commit that last changed this file. Nothing is
routed yet, so every layout figure is from global placement with ideal clocks.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 81.84 MHz (12.218 ns) at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | WNS -2.264 ns, TNS -90.7 ns at placement (not met); -1.948 ns in the clean-checkout CI flow | `second-placement`, b5a797e; `make flow-ci`, 90c8f6d |
| Hold 50 ps at ff_n40C_1v95 | +0.062 ns at placement | `second-placement`, b5a797e |
| Register port 20 MHz, 1.5 ns uncertainty | no reg_clk path fails at placement | `second-placement`, b5a797e |
| Port budgets (5.5, 6.5, 20, 6.0 ns) | constraints pass `signoff --early` (sdc, constrained, exceptions, taps) on the placed database | `second-placement`, SDC of this commit |
| Insertion delay at most 3.8 ns, skew 0.7 ns | no clock tree yet | - |
| Modes func and shift, 8 scan chains, clock gating | both SDCs written; 8 chains of 1,487 and 1,488 flops, all traced from scan_in to scan_out by the floorplan check | `second-placement`, b5a797e |
| Rectangle 1.5:1, 45% at the start | core 3,254.96 x 2,170.56 um, 45.0% at floorplan, 48.0% placed | `second-placement`, b5a797e |
| Pins west and south only, clk southmost west | passes the floorplan check | `second-placement`, b5a797e |
| Signals met1 to met4, grid met4 and met5 | set in the flow; not routed yet | - |
| Static IR drop within 3% per rail | not analysed yet | - |
| About 38,000 placed cells (ceiling 76,000) | 48,985 placed at NUM_LANES = 2 (43,181 synthesized) | `second-placement`, b5a797e |
| Sustained rate 16.368 Msps per active slot | 16.369 (`bench_sustained_msps`) | sign-off bench, 4a357e5 |
| Bench, mutants, coverage | bench passes; mutants 27 of 30 and 17 of 20; coverage passes | sign-off `--only`, b5a797e |

## State

The design is not signed off. The RTL of every unit, the specification, the model, the bench and
the flow to global placement are in place for the base revision at NUM_LANES = 2, and the bench
passes against the model. Open, in order:

- Setup at placement misses by 2.26 ns, on the epoch unit's edge-fit sum and loop filter add,
  which need the same two-clock split as the squarer and divider (runs/second-placement.rst).
- No clock tree, routing, GDS or whole sign-off run yet; no ECO revision yet.
- The project's own scripts for the scan shift simulation, the four-state simulation and the
  clock insertion and skew measurement are not written yet.

Every open sign-off item stands in `signoff/pending` with its reason. RTL freeze has not been
declared.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, version 1.6d), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus, sby with z3, Python 3 with numpy,
and the sky130A kit with its SRAM macros under `$PDK_ROOT`. `build/` holds every generated file and
is never committed.

The test command is `.ci/run`, which CI runs on a clean checkout. It calls:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make model-test` | self-checks of the reference model |
| `make bank-test`, `make bank-proof` | bank unit bench, and the proof of its sums (smtbmc, z3) |
| `make signoff-ci` | `signoff run signoff/sqm_array.toml --only lock,design,bench,mutants` |
| `make flow-ci` | synthesis, floorplan and global placement, with the constraint and floorplan checks |
| `make early` | `signoff run --early` on the placed database |

`make bench` runs the ten testbench runs directly, and `make cases` regenerates the test cases from
the model.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

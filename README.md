# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `fourth-route-b` (RTL of commit b849889, flow of commit 7ead986).

## Targets and results

Each figure names the run that gave it; `runs/` gives each run's commits. `fourth-route-b` is the
frozen RTL's first routed layout, with the clock tree of 7ead986; its shift-mode routed repair was
not run (the func-mode repair was). Its whole sign-off run is recorded in `runs/signoff.csv`. The
design is not signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 81.84 MHz (12.218 ns) at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | not met: WNS -0.267 ns in func at ss, 11 of 27,349 endpoints (lane history to lane accumulator) | sign-off on `fourth-route-b` |
| Hold 50 ps uncertainty, every corner | func passes at every corner; shift -0.490 ns at ss (scan_in[5] to a register-port flop, shift repair not run) | sign-off on `fourth-route-b` |
| Register port 20 MHz, 1.5 ns uncertainty | reg_clk paths pass | sign-off on `fourth-route-b` |
| Port budgets (5.5, 6.5, 20, 6.0 ns) | met in func; in shift 72 port registers lie 1.577 ns from the mean clock arrival (at most 1.5) | sign-off on `fourth-route-b` |
| Insertion delay at most 3.8 ns, skew 0.7 ns | not met: 4.572 ns and 1.893 ns at ss (extracted, OCV in), against 3.16 ns estimated at the tree; three region nets near bank 1 are routed 2.4 to 3.3 mm; tt 2.625 and 1.138 ns; ff 1.703 and 0.718 ns | `make clock-insertion` on `fourth-route-b` |
| Clock-pin slew 150 ps at tt | passes | sign-off on `fourth-route-b` |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,507 and 1,508 flops, every bit shifted right in the gate-level simulation; 38 clock gates, cloned in layout | `make scan-shift` on `fourth-route-b` |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um, 45.0% at floorplan, 49.2% routed | `fourth-route-b` |
| Pins west and south only, clk southmost west | floorplan check passes | `make flow-ci` |
| Signals met1 to met4, grid met4 and met5 | routing, DRC and LVS pass | sign-off on `fourth-route-b` |
| Global route without overflow (R8) | not met: 49 single-track overflows along the macros' top edges (1.27 um offset; 98 at 0.8 um), cleared by the detailed router | `fourth-route-b` |
| Static IR drop within 3% per rail | passes, fed over all met5 pin shapes: an estimate until the top's feed points are given | sign-off on `fourth-route-b` |
| About 38,000 placed cells (ceiling 76,000) | 42,439 synthesized, 57,125 routed with about 6,100 antenna diodes, at NUM_LANES = 2 | `fourth-route-b` |
| Sustained rate 16.368 Msps per active slot | 16.369 (`bench_sustained_msps`) | sign-off bench, RTL b849889 |
| Bench, mutants, coverage | bench, gatesim, mutants and coverage pass | sign-off on `fourth-route-b` |
| Power (workload run) | 151.2 mW (the macros by their Liberty and the specification's 4 and 3 mW each: an estimate) | sign-off on `fourth-route-b` |
| No control output unknown after reset | passes (512 clocks after reset) | `make four-state` on `fourth-route-b` |

## State

RTL freeze is declared at commit b849889: from there an RTL change needs a reason from a report,
a review finding or a failing test, and CI runs coverage with its sign-off checks. The outline,
macro placement and clock tree are recorded in `doc/specification.rst`.

The frozen RTL has a routed database, a GDS and a whole sign-off run in both modes
(`fourth-route-b`, `runs/fourth-route.rst`). Every miss stands in `signoff/pending` with its
figure and cause: setup (-0.267 ns), shift-mode hold, clock insertion and skew (three detoured
clock nets), port skew in shift, slew on late diode nets, two SRAM output loads, 13 antenna nets
on late repair buffers. Its one crossing miss (the results macro's read address) has an entry
since, and the crossings check alone passes on the same layout. The run's final database,
parasitics and GDS were made by hand from the func-repaired database, with the commands that
`make gds` runs, since the shift repair was skipped; `make signoff` as one target has not been
run end to end. The figures above come from that layout (RTL b849889, flow 7ead986) and its
sign-off run with the configuration of db34f1b; the crossing entry is of 97a3adb.

The eco revision (round-robin bank arbiters) has its RTL patch, proof, bench cases and bench
(`make eco-rtl eco-proof eco-bench`, in CI) and its sign-off configuration
(`signoff/sqm_array_eco.toml`); its layout ECO on the base database has not been run.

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

# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `eighth-route` (flow and RTL of commit 8f68c39).

## Targets and results

The design is not signed off. Figures come from `eighth-route` (`runs/eighth-route.rst`), built by
the make targets of a clean checkout and signed off there by `make signoff` at commit 8f68c39,
with both revisions' sign-off figures recorded in `runs/signoff.csv`.

| Target (specification) | Base | Eco | Source |
|---|---|---|---|
| Core clock 81.84 MHz at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | met: setup +0.003 ns (no margin left) | not met: -0.006 ns on one endpoint, the base's worst path | sign-off |
| Hold 50 ps uncertainty, every corner, func and shift | met: +0.046 ns | met: +0.046 ns | sign-off |
| Port budgets and port skew, register port at 20 MHz | pass | pass | sign-off |
| Insertion at most 3.8 ns, skew 0.7 ns | met at every corner in func and shift (ss 2.960 to 3.515 ns, skew 0.555, clock slew 0.633 ns) | met at every corner in both modes (ss 3.516 ns, skew 0.556), 12,087 sinks | `make clock-insertion` |
| Slew 0.75 ns, loads | not met: 2 pins on one net at ss (1.155 ns) and tt (0.792 ns); loads pass | not met: the base's 2 pins; every ECO net under 0.75 ns | sign-off |
| Antenna rule | met (the check failed only on the sixth route's pending row, since removed) | met, likewise | sign-off |
| Signals met1 to met4, DRC, LVS | pass, 0 DRC | pass, 0 DRC | sign-off |
| Static IR drop within 3% per rail, fed at the met5 strap ends on the die edge | 0.42% (7.6 mV) | 0.43% (7.8 mV) | sign-off |
| Power on the sustained workload | 149.7 mW (SRAMs at the specification's 4 and 3 mW: an estimate) | 153.2 mW | sign-off |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um fixed at RTL freeze, 45.3% at floorplan, 49.3% routed | same outline | floorplan check |
| Pins west and south only, clk southmost west | pass | macros, pins and met4 grid equal the base (`check-frozen-grid`) | floorplan check |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,507 and 1,508 flops shift through | passes on the ECO netlist | `make scan-shift` |
| Global route without overflow (review row 8) | not met: 104 single-track overflows at the first route | | `eighth-route` |
| About 38,000 placed cells | 45,178 synthesized, 57,600 placed with 5,692 antenna diodes, NUM_LANES = 2 | | sign-off |
| Sustained rate 16.368 Msps per slot | 16.369 | 16.369 | sign-off bench |
| Bench, gatesim, mutants, coverage, RTL | pass | pass | sign-off |
| ECO: at most 150 cells added or resized, 400 moved; equivalence to its changed RTL | | 24 added, 2 resized, 2 moved by sign-off's count (26 against the budget of 150); the ECO script counts 30 added, 19 for the edit, 5 slew buffers and 6 diodes; equiv passes | sign-off |
| No control output unknown after reset | passes | | `make four-state` |

Every figure that goes through an SRAM (its read data, its address and data setup, its power and
so the IR figure) rests on the kit's typical-only SRAM model and is an estimate.

## State

Closed in `eighth-route`: setup and hold in both modes at every corner in the base (the eco
revision misses setup by 0.006 ns on one base path); the clock tree in both modes at every corner, the shift mode included, now that the register-port flops' clock mux
is fed from the trunk and balanced with the other sinks; the antenna rule, since every bank din0
pin has a buffer at the macro's write edge and the long write-data wire ends on it; DRC, LVS, IR
drop fed at the strap ends, and the ECO's equivalence, frozen items and budget.

Open, each in `signoff/pending` with figure and cause: two slew pins on one net, in both revisions;
the eco revision's setup miss of 0.006 ns on the base's worst path, for which the base's +0.003 ns
leaves no room; and global-route overflow. `runs/seventh-route.rst` and `runs/eighth-route.rst` give the causes and
fixes since the sixth route, which left 88 slew pins, one antenna net and 0.800 ns of shift skew.

Release 1.0 is not declared, since neither revision is signed off, and `signoff run --release` was
not run in this round.

## Views

`make views` and `make views-eco` write the hand-off views of each revision to
`build/views/base` and `build/views/eco`; `doc/integration.rst` describes them.

| File | Contents |
|---|---|
| `sqm_array.gds` | layout with the cells' and SRAMs' layouts merged in |
| `sqm_array.lef` | abstract: pins, VPWR and VGND on met5, every layer obstructed over the core |
| `sqm_array_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | timing models, one corner a session, func mode, no input drive and no OCV derate |
| `sqm_array.v`, `sqm_array_pg.v` | final netlist without and with power pins |
| `sqm_array_slow.spef`, `_typical.spef`, `_fast.spef` | parasitics at ss, tt and ff |
| `constraints/func.sdc`, `shift.sdc`, `shared.sdc` | the committed constraints |
| `sqm_array_<mode>_<ss/tt/ff>.sdc` | the same constraints in one file, with the port budgets' reference pins written in |
| `timing_<mode>_<ss/tt/ff>.txt` | worst slack, TNS and the five worst setup and hold paths of each group |

The timing models and reports of paths through the SRAMs are estimates (typical-only SRAM model).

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
flow to GDS, the eco revision's layout, the sign-off command on both revisions side by side, the
project's own checks (`scan-shift` and `clock-insertion` on both layouts, `four-state`, the
floorplan check on the routed database, `check-frozen-grid`) and the views of both revisions.
It takes about three hours from an empty build folder and runs outside CI. `SIGNOFF_RECORD=--record`
writes the sign-off figures to `runs/signoff.csv`.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

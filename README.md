# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `release-1.0` (commit 1f15fa6).

## Targets and results

Both revisions are signed off, and release 1.0 is commit 1f15fa6. Figures come from run
`release-1.0` (`runs/release-1.0.rst`): one `make signoff` in a clean checkout of that commit with
an empty build folder, which gave SIGNOFF PASS for both revisions and passed every check of the
project's own, followed by `signoff run --release` on both. Both revisions' sign-off figures are
recorded in `runs/signoff.csv`.

| Target (specification) | Base | Eco | Source |
|---|---|---|---|
| Core clock 81.84 MHz at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | met: setup +0.128 ns | met: setup +0.127 ns | sign-off |
| Hold 50 ps uncertainty, every corner, func and shift | met: +0.047 ns | met: +0.047 ns | sign-off |
| Port budgets and port skew, register port at 20 MHz | pass | pass | sign-off |
| Insertion at most 3.8 ns, skew 0.7 ns | met at every corner in func and shift (ss 2.960 to 3.514 ns, skew 0.555, clock slew 0.633 ns) | met at every corner in both modes (ss 2.960 to 3.516 ns, skew 0.556), 12,087 sinks | `make clock-insertion` |
| Slew 0.75 ns, loads | met | met | sign-off |
| Antenna rule | met | met | sign-off |
| Signals met1 to met4, DRC, LVS | pass, 0 DRC | pass, 0 DRC | sign-off |
| Static IR drop within 3% per rail, fed at the met5 strap ends on the die edge | 0.42% (7.6 mV) | 0.43% (7.8 mV) | sign-off |
| Power on the sustained workload | 149.7 mW (SRAMs at the specification's 4 and 3 mW: an estimate) | 153.2 mW | sign-off |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um fixed at RTL freeze, 45.3% at floorplan, 49.3% routed | same outline | floorplan check |
| Pins west and south only, clk southmost west | pass | macros, pins and met4 grid equal the base (`check-frozen-grid`) | floorplan check |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,507 and 1,508 flops shift through | passes on the ECO netlist (chains of 1,507 to 1,511) | `make scan-shift` |
| Global route without overflow (review row 8) | not met: 104 single-track overflows at the first route, which the detailed router clears | | `release-1.0` |
| About 38,000 placed cells | 45,178 synthesized, 57,613 placed, NUM_LANES = 2 | | sign-off |
| Sustained rate 16.368 Msps per slot | 16.369 | 16.369 | sign-off bench |
| Bench, gatesim, mutants, coverage, RTL | pass | pass | sign-off |
| ECO: at most 150 cells added or resized, 400 moved; equivalence to its changed RTL | | 21 added, 2 resized, 2 moved by sign-off's count (23 against the budget of 150); the ECO script counts 27 added, its 6 antenna diodes and 2 slew buffers among them; equiv passes | sign-off |
| No control output unknown after reset | passes | | `make four-state` |

Every figure that goes through an SRAM (its read data, its address and data setup, its power and
so the IR figure) rests on the kit's typical-only SRAM model and is an estimate.

## State

Release 1.0 is commit 1f15fa6. At that commit `make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`
ran in a fresh clone with an empty build folder (run `release-1.0`) and ended with `make signoff:
every check passed`: SIGNOFF PASS for sqm_array-base (28 checks) and sqm_array-eco (29 checks, the
ECO's equivalence with its patched RTL, its frozen items and its cell budget among them), and
`make scan-shift`, `make four-state`, `make clock-insertion` and the floorplan check on the base,
`check-frozen-grid`, scan shift and clock insertion on the eco revision, and the views of both.
`signoff run --release` on both databases of that run, from the project checkout with the lock
compared, gave SIGNOFF PASS for the base (30 checks) and the eco revision (31 checks). The run
reproduced `ninth-route` and its eco rebuild figure for figure.

Open: global-route overflow (review row 8, in `signoff/pending`). The first global route has 104
single-track overflows, which the detailed router clears (0 violations). 39 of the 99 gcells over
capacity hold macro pins' wires where the macros' top edges cross a gcell 1.27 um above its lower
boundary. A trial with
every macro's top edge on a boundary gave 65 through global route, the rest at the west mouths of
two bank channels (`runs/release-1.0.rst`). The floorplan was kept for release 1.0, since both
revisions were signed off on it.

Noted in the release runs: sign-off's rtl check judges one compare point of the epoch unit
(tree_carry[0]) on 20,000 random cycles rather than by proof, in both revisions. The eco
revision's design file names its patched RTL relative to the checkout, so a sign-off run of
another build folder (`-D build=`) must be made from a checkout whose `make eco-rtl` is current.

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

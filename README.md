# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of the base revision of run `rel15` (the same layout as `rel14a`'s). Red boxes mark the spare
cell groups; the 225 spare antenna diodes beside the arbiters' request trees are not marked.

## Targets and results

Both revisions are signed off. The figures come from run `rel15` (`runs/rel15.rst`), a
`make signoff` of commit 7ced465 (moved to 93a0d0c before its sign-off, with no flow input
changed) from an empty build folder, which passed every check. `signoff run --release` on each
of its layouts, from a checkout of 18ab7b3 in which the lock is compared, gave SIGNOFF
PASS (base 30 checks, eco 31).

| Target (specification) | Base (`rel15`) | Eco (`rel15`) | Source |
|---|---|---|---|
| Core clock 81.84 MHz at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | met: setup +0.326 ns | met: setup +0.202 ns | sign-off |
| Hold 50 ps uncertainty, every corner, func and shift | met: +0.062 ns | met: +0.062 ns | sign-off |
| Port budgets and port skew, register port at 20 MHz | pass | pass | sign-off |
| Insertion at most 3.8 ns, skew 0.7 ns | met at every corner in func and shift (ss 2.687 to 3.335 ns, skew 0.648 ns, clock slew 0.543 ns), 12,147 sinks | met at every corner in both modes (ss 2.687 to 3.337 ns, skew 0.650 ns, clock slew 0.543 ns), 12,147 sinks | `make clock-insertion` |
| Slew 0.75 ns, loads | met | met | sign-off |
| Antenna rule | met | met | sign-off |
| Signals met1 to met4, DRC, LVS | pass | pass | sign-off |
| Static IR drop within 3% per rail, fed at the met5 strap ends on the die edge | 0.42% (7.6 mV) | 0.43% (7.7 mV) | sign-off |
| Power on the sustained workload | 149.64 mW (SRAMs at the specification's 4 and 3 mW: an estimate) | 153.17 mW | sign-off |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um, 45.2% at floorplan, 49.4% routed | same outline | floorplan check |
| Pins west and south only, clk southmost west | pass | macros, pins and met4 grid equal the base (`check-frozen-grid`) | floorplan check |
| Modes func and shift, 8 scan chains, clock gating | 8 chains shift through | 8 chains shift through on the ECO netlist | `make scan-shift` |
| About 38,000 placed cells | not met: 45,117 synthesized, 59,478 placed at NUM_LANES = 2, the smallest accepted; the plan's lane estimate was 13,000 cells, a lane synthesizes to about 15,700 (specification). Sign-off's size check holds a synthesized netlist to 1.5 x 38,000 = 57,000 cells and passes | passes | sign-off, `scripts/cell_split.tcl` |
| Sustained rate 16.368 Msps per slot | 16.369 | 16.369 | sign-off bench |
| Bench, gatesim, mutants, coverage, RTL | pass | pass | sign-off |
| ECO: at most 150 cells added or resized, 400 moved; equivalence to its changed RTL | | 0 added, 0 resized, 0 moved (metal only; frozen `base_layers` passes); equiv passes | sign-off |
| No control output unknown after reset | passes | | `make four-state` |

Every figure that goes through an SRAM (its read data, its address and data setup, its power and
so the IR figure) rests on the kit's typical-only SRAM model and is an estimate.

## State

Main carries the changes for release 1.2, which has not been made. Both revisions are signed
off at the figures above, with the results-half change of the epoch unit in both, by run
`rel15`: `make signoff` from an empty build folder in 3 h 8 min. Its two final DEFs are byte for byte
those of `rel14a`'s base and `rel14b`'s ECO, which were built in steps at several commits.

Release 1.1 (commit 1c4be2c, run `release-1.1`, `runs/release-1.1.rst`) was signed off in both
revisions, with the eco revision as a placement ECO (20 cells added, 2 resized, 1 moved) and an
epoch unit that kept a results half valid while epoch n + 2 overwrote its lag buffer. Its figures
are in that run record.

## Main after release 1.1

Main carries the changes for release 1.2, which has not been made yet:

- Spare cells in the base (`flow/spares.tcl`, specification "Spare cells and the eco revision"):
  a 24-cell group beside each bank arbiter, derived from the round-robin change mapped to the spare
  types and holding twice each of its cells, and a 17-cell reserve group in each 250 um tile of
  dense logic west of the bank array. Inputs are tied low by each group's conb_1, and the spare
  flops are clocked on ungated leaves, reset by the core reset and stitched into the chains.
  `make spare-cost` counts the clock cells that serve only spare flops and the spares' power.
- The base route keeps a met1 pad and a met2 strip free at every free spare output
  (`flow/spare_reserve.tcl`), so that the eco revision can reach them (review row 31).
- The eco revision in metal and vias alone (`flow/eco.tcl`, `flow/eco_route.tcl`,
  `flow/eco_hold_route.tcl`). The base's nor2b_4 keeps grant[1], a SAT proof in the script shows
  the patched grant[1] to be r1 & ~grant[0], and grant[0] and the pointer are mapped to spares
  within 100 um of the arbiter. The changed nets are routed in a session of their own, with every
  other wired net held as special wiring; a held signal net, scan enable leaf or clock leaf in
  the way is released, the clock tree above its leaves and reset nets never, and a spare whose pin
  is left against them hands its connections to another spare of its type. The held wires'
  patches are read from the session's DEF, since OpenDB's wire path iterator leaves them out. The eco sign-off
  keeps `base_layers` frozen.
  `make mask-diff` lists the GDS layers that differ between the revisions and `make spare-report`
  the spares left.
- Antennas are repaired on the global route, before the detailed route lays any wire.
- The state macro stands 69 um north of the core's middle, so that the channel below it is 493 um
  high.
- Clock: branch columns that reach past the state macro's north edge climb west of it, since
  beside it every met2 and met4 track of the crossbar channel is taken at two heights, and the
  columns beside the macros' west edges stand 10 um apart. met1 is kept scarce along the trunk
  line, where the router had laid the trunk on met1 (`runs/clock-columns.rst`).
- The settle pass fails when a slew round over the limit finds no net to buffer.
- The power grid gets the 73 missing met4 to met5 vias (PDN-0110 73 to 0).
- The macro pin access check judges every SRAM pin at its placed macro against what lies over and
  around it, and fails naming a pin under an obstruction (`make route-check-demo`); the router's
  own summary had not changed under such a cover.
- An assertion of the lane's chain rule covers the `chain_free` mutant, and `make chain-free-demo`
  and `make square-first-demo` show it and the epoch unit's assertion of 58e5ccb stopping a
  mutated copy (`doc/verification.rst`).
- Review rows 14 to 31 (`doc/design_review.rst`) hold the reviews of the spare plan, the
  metal-only change and the held ECO route.
- The change to epoch n + 2 clears results half n mod 2's valid bit, before any dump of that epoch
  overwrites bank buffer n mod 2, so a host that reads lag sums or records late sees the half not
  valid (specification "Results half"). Release 1.1 cleared it only when the epoch unit began to
  write the half again, a whole epoch later. Bench run `lag_overwrite` fails on release 1.1's epoch
  unit and passes on main; both revisions share the change.
- A spare antenna diode, pin open, beside each of the 225 gates on the bank arbiters' request
  trees (`flow/final.tcl`). The ECO's antenna step takes one within 14 um of a gate that breaks
  the rule, and hands a gate on a slew buffer's output back to the buffer's input net when none is
  free.
- After its route the ECO extracts the eco layout, and a changed net over 0.75 ns gets a second
  spare buffer near the middle of its routed wire; a slow net before the route takes a buf_4, or a
  spare up to 200 um away, where no buf_8 stands within 100 um.
- The routed repair splits a clock net over 0.70 ns of slew: a copy of its driver takes part of
  its loads, and delay cells bring each half's latest sink back to within 0.1 ns of its old
  arrival. The tree's cells are held in place while each repair pass legalizes.
- Sign-off's limits set `cells = 38000`, the planned size.

Whole runs since release 1.1, each `make signoff SIGNOFF_RECORD=--record ECO_THREADS=8` in a fresh
clone (`runs/release-1.2-attempt.rst`, `runs/release-1.2-second-attempt.rst`, `runs/rel13a.rst`,
`runs/rel14a.rst`), the ECO of `rel14b` (`runs/rel14b.rst`), and `runs/rel15.rst`. Every one up to `rel13a` started
from an empty build folder; `rel14a` started from a copy of `rel13a`'s, whose stages through the
detailed route have unchanged inputs, and `rel14b` ran in `rel14a`'s clone. `rel15`
started from an empty build folder (`runs/rel15.rst`).

| Run | Commit | Reached | Outcome |
|---|---|---|---|
| `release-1.2-attempt` | 63d389c | settle pass, 3 h 29 min | first global route overflow 80, clock branches detoured, 1.230 ns of trunk slew |
| `rel12b` | f393291 | first detailed route | 51 to 60 violations left by the cover over whole spare outputs; stopped |
| `rel12c` | 4fd9bc8 | base GDS in 88 min, base sign-off, eco layout | sign-off FAIL on clock slew (1.728 ns, a branch round the state macro and the trunk on met1) and setup (-0.246 ns); ECO route stopped against a scan enable leaf |
| `rel12d` | f157cf6 | first detailed route, then stopped | no clock branch round a macro at global route, but the trunk on met1 again; stopped to start `rel12e` |
| `rel12e` | d08fdab | base final database in 95 min; sign-off and ECO were stopped unfinished | at the flow's own extraction: setup +0.030 ns at ss, hold +0.048 ns at ff, no slew over the limit, clock trunk on met3 and met4 |
| `rel13a` | e39b635, moved to 1ab2b75 before the ECO (no base flow input changed) | base GDS and sign-off in about 3 h 10 min; eco layout stopped | base SIGNOFF FAIL on electrical alone: clock slew 0.7509 ns at clkregion_20/A (limit 0.75, a detoured branch column); setup +0.053 ns, hold +0.058 ns. The ECO stopped in its antenna step on bank 2's grant[0] (met2 side area 1,189 against 400, no spare diode within 14 um) |
| `rel14a` | routed repair at 05e0317, final stage at b95b80f, base sign-off at 56a992c and (release) 6ef699f; ECO at cff0428 | base from the routed repair to GDS in 70 min, base sign-off; ECO at the sixth attempt, eco sign-off | base SIGNOFF PASS, also with `--release`: setup +0.326 ns, hold +0.062 ns, clock slew 0.543 ns, skew 0.648 ns. ECO in metal and vias alone (0 cells added, resized or moved), eco sign-off FAIL on lvs, routing and drc: two met1 shorts and a met1 spacing violation on released or changed nets; setup +0.210 ns, hold +0.062 ns, every other check passes |
| `rel14b` | 7ced465 (ECO), 93a0d0c (eco sign-off) | the ECO again on `rel14a`'s base, in about 30 min, and eco sign-off | eco SIGNOFF PASS, also with `--release`: the held route now holds the held wires' patches, which had caused `rel14a`'s shorts; setup +0.202 ns, hold +0.062 ns, 0 cells added, resized or moved |
| `rel15` | 7ced465, moved to 93a0d0c before its sign-off (no flow input changed) | everything, from an empty build folder, in 3 h 8 min | `make signoff`: every check passed, both SIGNOFF PASS; both layouts identical to `rel14a`'s base and `rel14b`'s eco; `--release` on both from 18ab7b3: SIGNOFF PASS |

The eco masks differ from li1 up, not from met1 up: li1 and mcon differ by 25 polygons each,
from pin access to the newly joined spare pins (`doc/integration.rst`).

Open: review rows 18 (a stop on a pin without access point, not yet met in a run) and 23 (spare
clock cost, not run on a signed-off base), and the diode count (6,467 in `rel12e` against 5,375).
`signoff/pending` is empty. CI (`.ci/run` in a clean clone with an empty home folder) passed
at ab6db78 in 31 minutes.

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
| `make route-check-demo` | the flow's detailed-route and macro pin access checks, each on inputs that must pass and inputs that must fail |

`make bench` runs the testbench runs directly, and `make cases` regenerates the test cases from
the model. `make signoff` is the one target that rebuilds every result from committed files: the
flow to GDS, the eco revision's layout, the sign-off command on both revisions side by side, the
project's own checks (`scan-shift` and `clock-insertion` on both layouts, `four-state`, the
floorplan check on the routed database, `check-frozen-grid`) and the views of both revisions.
It took 3 h 8 min from an empty build folder in run `rel15` and runs outside CI. `SIGNOFF_RECORD=--record`
writes the sign-off figures to `runs/signoff.csv`.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

![Routed layout of sqm_array: eight 512x32 bank macros in two columns at the east, state and results macros beside them, the logic between them and the west edge](runs/layout.png)

Routed layout of run `release-1.1` (commit 1c4be2c).

## Targets and results

Release 1.1 is commit 1c4be2c. Figures come from run `release-1.1` (`runs/release-1.1.rst`): one
`make signoff` in a clean checkout of that commit with an empty build folder. It gave SIGNOFF PASS
for both revisions and passed every check of the project's own (`make signoff: every check
passed`). Both revisions' sign-off figures are recorded in `runs/signoff.csv`, and the run record
sets them beside release 1.0's.

| Target (specification) | Base | Eco | Source |
|---|---|---|---|
| Core clock 81.84 MHz at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | met: setup +0.187 ns | met: setup +0.189 ns | sign-off |
| Hold 50 ps uncertainty, every corner, func and shift | met: +0.027 ns (scan_in[5] in shift at ff) | met: +0.027 ns | sign-off |
| Port budgets and port skew, register port at 20 MHz | pass | pass | sign-off |
| Insertion at most 3.8 ns, skew 0.7 ns | met at every corner in func and shift (ss 2.859 to 3.500 ns, skew 0.642, clock slew 0.656 ns) | met at every corner in both modes (ss 2.859 to 3.502 ns, skew 0.643), 12,087 sinks | `make clock-insertion` |
| Slew 0.75 ns, loads | met | met | sign-off |
| Antenna rule | met | met | sign-off |
| Signals met1 to met4, DRC, LVS | pass, 0 DRC | pass, 0 DRC | sign-off |
| Static IR drop within 3% per rail, fed at the met5 strap ends on the die edge | 0.43% (7.7 mV) | 0.43% (7.8 mV) | sign-off |
| Power on the sustained workload | 149.1 mW (SRAMs at the specification's 4 and 3 mW: an estimate) | 152.5 mW | sign-off |
| Rectangle 1.5:1, 45% at the start | core 3,252.20 x 2,167.84 um fixed at RTL freeze, 45.3% at floorplan, 49.3% routed | same outline | floorplan check |
| Pins west and south only, clk southmost west | pass | macros, pins and met4 grid equal the base (`check-frozen-grid`) | floorplan check |
| Modes func and shift, 8 scan chains, clock gating | 8 chains of 1,507 and 1,508 flops shift through | passes on the ECO netlist (chains of 1,507 to 1,510) | `make scan-shift` |
| Global route without overflow (review row 8) | met: 0 on every layer at the first global route (104 in release 1.0) | | `release-1.1` |
| About 38,000 placed cells | not met: 45,178 synthesized, 57,112 placed at NUM_LANES = 2, the smallest accepted (40,675 logic, 8,990 repair buffers, 641 scan enable tree, 103 port buffers, 1,328 clock tree, 5,375 antenna diodes); the plan's lane estimate was 13,000 cells, a lane synthesizes to about 15,700 (specification). Sign-off's size check now holds a synthesized netlist to 1.5 x 38,000 = 57,000 cells and passes on main (run `rel13a`: 45,117 base, 45,122 eco) | | sign-off, `scripts/cell_split.tcl` |
| Sustained rate 16.368 Msps per slot | 16.369 | 16.369 | sign-off bench |
| Bench, gatesim, mutants, coverage, RTL | pass | pass | sign-off |
| ECO: at most 150 cells added or resized, 400 moved; equivalence to its changed RTL | | 20 added, 2 resized, 1 moved by sign-off's count (22 against the budget of 150); the ECO script counts 25 added, the diodes of its antenna round among them; equiv passes | sign-off |
| No control output unknown after reset | passes | | `make four-state` |

Every figure that goes through an SRAM (its read data, its address and data setup, its power and
so the IR figure) rests on the kit's typical-only SRAM model and is an estimate.

## State

Release 1.1 is commit 1c4be2c. At that commit `make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`
ran in a fresh clone with an empty build folder (run `release-1.1`, `runs/release-1.1.rst`).
It ended with `make signoff: every check passed`: SIGNOFF PASS for sqm_array-base (28 checks)
and sqm_array-eco (29 checks, the ECO's equivalence with its patched RTL, its frozen items and its
cell budget among them), and `make scan-shift`, `make four-state`, `make clock-insertion` and the
floorplan check on the base, `check-frozen-grid`, scan shift and clock insertion on the eco
revision, and the views of both. Every detailed route in it ended with 0 violations, and no route
stopped on DRT-1231. The first global route had no overflow on any layer. The run took 4 h 30 min.
`signoff run --release` on the base database, from a checkout of 1c4be2c in which the lock is
compared, gave SIGNOFF PASS (30 checks, the record within 2% of `runs/signoff.csv`), and the same
run on the eco database gave SIGNOFF PASS (31 checks).

Changed since release 1.0: the macros sit 1.27 um lower, each top edge on the 6.9 um gcell grid,
inside the same outline and with the same pins. Partial placement blockages keep the inner
channels' west mouths clear, and the first global route has no overflow (review row 8, 104 in
release 1.0). Every detailed route fails its stage when the router ends with violations. A repair
pass that the router stops with DRT-1231 (a pin whose shape crosses a gcell line with every access
point on the other side) runs again from the database written before that route, with the cell
moved off the line. The settle pass judges slew in a session of its own. `late_read` is in the
sign-off's bench list. The RTL, the constraints, the outline, the pins and the power grid are
release 1.0's.

Open in release 1.1:

- The worst setup paths of both releases end in lane 0's and lane 1's lag accumulators, through an
  eight-bit ripple of full-adder carries. Release 1.1 closes at +0.187 ns without the settle pass's
  capture-clock step, which changed no cell. A carry-select of the low byte, measured on the
  synthesized netlist, gives 3.2 ns more margin on those paths for 12.6% more cells, and is left
  to the next release (`runs/release-1.1.rst`).
- Sign-off's rtl check judges one compare point of the epoch unit (tree_carry[0]) on 20,000 random
  cycles rather than by proof, in both revisions.
- The eco revision is a placement ECO (20 cells added, 2 resized, 1 moved), so the two revisions
  differ on the base layers, and the base has no spare cells for a later change.
- PDN-0110: 73 crossings of met4 and met5 straps without a via (every met4 strap still reaches
  met5).
- `make signoff` took 4 h 30 min, most of it in detailed routes that start again from about
  12,000 violations after each round of antenna diodes (`runs/spare-trial.rst` gives the times).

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
  other wired net held as special wiring; a held signal net or scan enable leaf in the way is
  released, clock and reset nets never. The eco sign-off keeps `base_layers` frozen.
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
- The ECO's antenna step hands a gate on a slew buffer's output back to the buffer's input net
  when no spare diode lies within 14 um of it.
- Sign-off's limits set `cells = 38000`, the planned size.

Whole runs since release 1.1, each `make signoff SIGNOFF_RECORD=--record ECO_THREADS=8` in a fresh
clone with an empty build folder (`runs/release-1.2-attempt.rst`,
`runs/release-1.2-second-attempt.rst`, `runs/rel13a.rst`):

| Run | Commit | Reached | Outcome |
|---|---|---|---|
| `release-1.2-attempt` | 63d389c | settle pass, 3 h 29 min | first global route overflow 80, clock branches detoured, 1.230 ns of trunk slew |
| `rel12b` | f393291 | first detailed route | 51 to 60 violations left by the cover over whole spare outputs; stopped |
| `rel12c` | 4fd9bc8 | base GDS in 88 min, base sign-off, eco layout | sign-off FAIL on clock slew (1.728 ns, a branch round the state macro and the trunk on met1) and setup (-0.246 ns); ECO route stopped against a scan enable leaf |
| `rel12d` | f157cf6 | first detailed route, then stopped | no clock branch round a macro at global route, but the trunk on met1 again; stopped to start `rel12e` |
| `rel12e` | d08fdab | base final database in 95 min; sign-off and ECO were stopped unfinished | at the flow's own extraction: setup +0.030 ns at ss, hold +0.048 ns at ff, no slew over the limit, clock trunk on met3 and met4 |
| `rel13a` | e39b635, moved to 1ab2b75 before the ECO (no base flow input changed) | base GDS and sign-off in about 3 h 10 min; eco layout stopped | base SIGNOFF FAIL on electrical alone: clock slew 0.7509 ns at clkregion_20/A (limit 0.75, a detoured branch column); setup +0.053 ns, hold +0.058 ns, size, bench, drc, lvs, antenna and the rest pass. The ECO stopped in its antenna step on bank 2's grant[0] (met2 side area 1,189 against 400, no spare diode within 14 um) |

An ECO trial on `rel12c`'s base with the scan enable leaf released (`ecot`) ended its held route
clean after three routes, and then stopped in the antenna step: the output net of a spare buf_8,
which the ECO hangs on dump_valid[2] for slew, breaks met3's side-area rule at a lane queue's
gate with no spare diode within 14 um.

The clock changes of d08fdab (the branches that reach past the state macro moved west, and the
band along the trunk) were judged at the first global route and then carried through `rel12e`
to its final database, whose settle pass found no clock pin over the slew limit.

The signed-off state is release 1.1, whose epoch unit keeps the results-half fault that main
mends. Main is not signed off. Open for release 1.2, from `rel13a` (commit 1ab2b75):

- Base: one clock pin over the slew limit by 0.9 ps (clkregion_20/A, 0.7509 ns against 0.75 at
  ss). The branch column behind it is routed 2,606 um for pins about 1,400 um apart, and a second
  clock net (`clknet_repeat_1`) reads 0.745 ns. The settle pass does not touch clock nets.
- Eco revision: the ECO's antenna step stops where a changed net that is no slew buffer's output
  breaks the rule with no spare diode within 14 um (bank 2's grant[0] at a crossbar buf_2, met2
  side area 1,189 against 400). Spare diodes stand only in the arbiter groups. No eco layout, so
  no eco sign-off, from main.
- Both release runs, review rows 18 and 25 to 29, and the diode count (6,467 in `rel12e` against
  5,375).

The failing items stand in `signoff/pending`. CI (`.ci/run` in a clean clone with an empty home
folder) passed at 92cac94 in 22 minutes.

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
It took 4 h 30 min from an empty build folder in run `release-1.1` and runs outside CI. `SIGNOFF_RECORD=--record`
writes the sign-off figures to `runs/signoff.csv`.

Documents: `doc/specification.rst` (function and implementation plan), `doc/interface.rst`
(ports, registers, collisions), `doc/units.rst` (ports between units), `doc/verification.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Run records are in `runs/`.

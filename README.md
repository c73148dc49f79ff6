# baldachin-sqm: sqm_array

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. Complex samples of GPS L1 C/A (4-bit I and Q, 16.368 Msps) are correlated against 64
replica lags, 1/16 chip apart, for four satellites per lane; four read-modify-write banks of SRAM
sum each lag over an epoch, and an epoch unit closes each satellite's code delay loop and fits
lines to both edges of its correlation peak. The host reads fits, status and the raw lag sums
through a 20 MHz request/acknowledge register port. The block is built in sky130 (sky130hd cells,
ten sky130 SRAM macros) at 81.84 MHz, flat, as one level.

LAYOUT

## Targets and results

FIGURES

## State

STATE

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

# The eco revision: round-robin bank arbiters on the base revision's spare cells, made by
# flow/eco.tcl on the base revision's routed database. make eco-rtl writes its design file and
# patched RTL, make eco-synth its netlist and make eco-gds its layout.
include = ["signoff/sqm_array.limits.toml", "signoff/sqm_array.common.toml"]
name = "sqm_array-eco"
design = "$build/eco/design.json"
patience = 4

# build names the build folder, as BUILD does for make
[vars]
build = "build"
flow = "$build/eco/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# A change of metal and vias alone: every cell of the base, fill included, stands with the same
# master in the same place, and macros, pins, the outline and the clock tree are as the base has
# them. The pointer registers are spare flops that the base already clocks and scans.
[frozen]
start = "$build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
# Only the power grid uses met5 and via4; signals stop at met4
layers = ["met5", "via4"]

# ECO budget of the specification: at most 150 cells added or resized, as one budget, at most
# 400 moved. The formula goal holds the one budget; the figures stay bounded on their own too.
# On spares the change adds, resizes and moves none.
[[goal]]
figure = "cells_added_or_resized"
value = "cells_added + cells_resized"
max = 150

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_resized"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

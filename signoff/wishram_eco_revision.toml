# Databases, frozen items and cell goals of the ECO revision, shared by both
# speed grades

[files]
synth = "build/flow/results/asap7/wishram/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/wishram/eco/6_final.odb"
gds = "build/flow/results/asap7/wishram/eco/6_final.gds"

# The ECO is a metal-only change on the base's final database. It takes
# spare cells that the base carries and rewires them, so no cell is added,
# removed, resized or moved. Macros, the power grid and every clock net's
# wires are compared by tests/check_frozen.tcl.
[frozen]
start = "build/flow/results/asap7/wishram/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# ECO targets
# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

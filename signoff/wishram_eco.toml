include = ["signoff/wishram_eco.limits.toml", "signoff/wishram_bumps.toml"]
design = "build/eco/src/design.json"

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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["model/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["egr_data[71]"]
reason = "egress beat bit 71 is specified as zero"

[[allow]]
what = "unread_input"
names = ["enq_data[70]", "enq_data[71]", "rpt_data[79]"]
reason = "reserved bits of the enqueue and report ports, ignored by specification"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta_q", "u_rst_core_ring.meta_q"]
reason = "the core reset enters a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.meta_q", "u_rst_ring_core.meta_q"]
reason = "the ring reset enters a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_reg_bridge.acc_addr", "u_reg_bridge.acc_wdata", "u_reg_bridge.acc_write"]
reason = "request words held stable in the ring node while the request toggle is open, sampled when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_rdata"]
to = ["u_ring_node.frame"]
reason = "read data held by the bridge before its acknowledge toggles, sampled when the synchronized acknowledge arrives"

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

include = ["signoff/wishram_eco.limits.toml", "signoff/wishram_bumps.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/flow/results/asap7/wishram/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/wishram/eco/6_final.odb"
gds = "build/flow/results/asap7/wishram/eco/6_final.gds"

# The ECO starts from the base's final database. Macros and the power grid
# are compared by tests/check_frozen.tcl, since [frozen] has no item for them.
[frozen]
start = "build/flow/results/asap7/wishram/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_walk*.u_engine.denials*", "u_walk*.u_engine.urgent*", "hold13377", "hold10744", "hold13337", "hold13113", "hold11706", "hold10988", "hold11104", "hold12839", "hold13435"]
reason = "each walk engine gains its denial count and urgent flag, three scan flops that join the clock leaf of the engine's request flop; the nine hold buffers that stood behind the gated request flops, on functional paths only, are removed, since each patch gate now adds more delay on those paths than its buffer did (eco/eco_patch.tcl)"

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
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 250

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# Macros, scan insertion, allowed port facts and clock crossings of the slice,
# shared by both revisions and both speed grades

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

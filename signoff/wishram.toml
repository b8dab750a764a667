include = "signoff/wishram.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wishram/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wishram/base/6_final.odb"
gds = "build/flow/results/asap7/wishram/base/6_final.gds"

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

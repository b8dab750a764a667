include = ["signoff/wishram.limits.toml", "signoff/wishram_bumps.toml", "signoff/wishram_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/wishram/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wishram/base/6_final.odb"
gds = "build/flow/results/asap7/wishram/base/6_final.gds"

# The 800 MHz grade: the constraints take the core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

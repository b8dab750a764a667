include = ["signoff/wishram_eco.limits.toml", "signoff/wishram_bumps.toml", "signoff/wishram_common.toml", "signoff/wishram_eco_revision.toml"]
design = "build/eco/src/design.json"

# The 800 MHz grade: the constraints take the core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

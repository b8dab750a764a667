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

# The range queue's read_valid without its reset, in the ECO revision's
# patched copy; the own bench test reset_queue must catch it
[[fault]]
name = "range_queue_read_valid_reset"
patch = "tests/faults/range_queue_read_valid_reset.patch"
build = "make eco-source"
command = "make check-reset-queue-eco"
says = "egress beats after the core reset"

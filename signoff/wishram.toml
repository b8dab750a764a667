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

# The range queue's read_valid without its reset; the own bench test
# reset_queue must catch it (tests/reset_queue.sh)
[[fault]]
name = "range_queue_read_valid_reset"
patch = "tests/faults/range_queue_read_valid_reset.patch"
command = "make check-reset-queue-base"
says = "egress beats after the core reset"

# Wishram-RTX sign-off limits of the 850 MHz grade, from the specification's targets.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 placed instances.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static drop is judged with these macro powers added, scaled from 800 to 850 MHz.
[power]
macro_mw.fakeram_256x64 = 2.125
macro_mw.fakeram_32x46 = 0.6375
macro_mw.fakeregfile_64x64 = 0.6375

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Functional port budgets, the same outside delays as at 800 MHz
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift: every port gets half of the 10 ns shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained rates from the testbench's workload run
[[goal]]
figure = "bench_enqueue_rate"
min = 0.99

[[goal]]
figure = "bench_egress_rate"
min = 0.99

[[goal]]
figure = "bench_retransmit_rate"
min = 0.95

# Outline fixed at RTL freeze: 326.16 x 81.54 um, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26590
max = 26600

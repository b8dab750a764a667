# Wishram-RTX functional mode (ps, fF)

# The core clock's period is the speed grade's, from the mode's variables:
# 1250 for the 800 MHz grade and 1176 for the 850 MHz grade. The flow
# builds at the grade it is given. Without it the constraints stop.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "func.sdc: CORE_PERIOD_PS (the core clock period in ps) is not set"
}
set ring_period 5000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift off and every clock gate under its own enable
set_case_analysis 0 [get_ports scan_en]
# test_mode low leaves the clock gates to their functional enables
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so their arcs carry twice the derate.
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Enqueue (north)
set_input_delay {*}$core -max 500 [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid enq_data[*]}]
set_output_delay {*}$core -max 500 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# Free list (north)
set_input_delay {*}$core -max 690 [get_ports free_ready]
set_input_delay {*}$core -min 0 [get_ports free_ready]
set_output_delay {*}$core -max 690 [get_ports {free_valid free_ptr[*]}]
set_output_delay {*}$core -min 0 [get_ports {free_valid free_ptr[*]}]

# Report (south)
set_input_delay {*}$core -max 560 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max 560 [get_ports rpt_ready]
set_output_delay {*}$core -min 0 [get_ports rpt_ready]

# Egress (south)
set_input_delay {*}$core -max 560 [get_ports {egr_credit egr_done egr_done_bearer[*]}]
set_input_delay {*}$core -min 0 [get_ports {egr_credit egr_done egr_done_bearer[*]}]
set_output_delay {*}$core -max 560 [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid egr_data[*]}]

# Register ring (west)
set_input_delay {*}$ring -max 2500 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*] ring_out_valid}]

# Scan (west): chains 0 to 14 on clk, chain 15 on ring_clk
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and ring_rst_n are asynchronous and enter only two-flop synchronizers
# in each clock domain, so we bound the wire to the first stage to one core
# period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register handshake between clk and ring_clk
# The clocks are asynchronous. Requests and acknowledges cross as toggles
# through two-flop synchronizers, and the words they qualify are held stable,
# so each direction is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

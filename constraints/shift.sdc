# Wishram-RTX scan shift mode (ps, fF)

set shift_period 10000

# The functional core period of the speed grade, from the mode's variables
# (1250 or 1176), bounds the crossings below as in the functional mode.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "shift.sdc: CORE_PERIOD_PS (the functional core clock period in ps) is not set"
}

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate for shift
set_case_analysis 1 [get_ports test_mode]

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

# Every port gets half of the shift period outside, counted from the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set outside [expr {$shift_period / 2}]

# Core-clock ports: enqueue, free list, report, egress, scan chains 0 to 14
set core_in [get_ports {enq_valid enq_data[*] free_ready rpt_valid rpt_data[*] egr_credit egr_done egr_done_bearer[*] scan_en test_mode}]
set core_out [get_ports {enq_ready free_valid free_ptr[*] rpt_ready egr_valid egr_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring-clock ports: register ring and scan chain 15
set ring_in [get_ports {ring_in[*] ring_in_valid scan_in[15]}]
set ring_out [get_ports {ring_out[*] ring_out_valid scan_out[15]}]
set_input_delay {*}$ring -max $outside $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max $outside $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# rst_n and ring_rst_n are asynchronous and enter only two-flop synchronizers
# in each clock domain, so we bound the wire to the first stage and drop its
# hold check. The bound is the functional core period, which holds in shift
# too.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register handshake between clk and ring_clk
# The clocks stay asynchronous in shift. Requests and acknowledges cross as
# toggles through two-flop synchronizers, and the words they qualify are held
# stable, so each direction keeps the functional bound of one core period and
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

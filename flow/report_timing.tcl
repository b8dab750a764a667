# Timing of a database in functional mode at both corners
# Environment: ODB, SDC, REPORT, FLOW_HOME; SPEF once routed, which also propagates the clocks

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_{211120,220122,220123}.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(ODB)
set routed [info exists ::env(SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $report
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end >> $::env(REPORT)
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# Slow-corner timing of a placed database (ODB, SDC and REPORT in the environment)

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold wns [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
report_tns >> $::env(REPORT)
report_wns >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# Report-to-retransmission latency from sign-off's report.json
# Usage: tclsh rtx_latency.tcl [REPORT] [LIMIT]
package require json

set report [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/signoff/wishram/report.json"}]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 11}]

if {[catch {open $report} file]} {
  puts "FAIL: no report at $report"
  exit 1
}
set content [json::json2dict [read $file]]
close $file
set figures [expr {[dict exists $content figures] ? [dict get $content figures] : {}}]

# The worst run counts when the bench ran more than one
set latency ""
foreach name {bench_max_rtx_latency_cycles bench_rtx_latency_cycles} {
  if {[dict exists $figures $name]} {
    set latency [dict get $figures $name]
    break
  }
}
if {$latency eq ""} {
  puts "FAIL: $report has no figure bench_rtx_latency_cycles"
  exit 1
}

set verdict [expr {$latency <= $limit ? "PASS" : "FAIL"}]
puts "$verdict: report to retransmission $latency cycles (limit $limit) from $name in $report"
exit [expr {$verdict ne "PASS"}]

# Setup endpoints of a flow database below a slack by class, at the slow corner
# Environment: CLASS_ODB (a results file name), CLASS_PARASITICS
# (placement, global_routing, or extracted with CLASS_SPEF), CLASS_REPORT,
# CLASS_MARGIN_PS (endpoints below this slack count; 0 for failing ones); run through the flow's
# "run" target, which gives load_design the flow's corners and RC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_ODB) [file rootname $::env(CLASS_ODB)].sdc

set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_leaf_*]] > 0}]
source $::env(WISHRAM_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(CLASS_PARASITICS) eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
} else {
  estimate_parasitics -$::env(CLASS_PARASITICS)
}

# Class of one path
# Port paths go by the port's group; the loops by the units that they pass.
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  foreach pin [list $start $end] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] && $name ni {clk ring_clk}} {
      regexp {^([a-z]+)_} $name -> group
      return "port $group"
    }
  }
  set names {}
  foreach point [get_property $path_end points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  set end_name [get_full_name $end]
  if {[string match u_free.* $end_name]} {
    return "free unit"
  }
  foreach name $names {
    if {[regexp {^u_bank\[\d+\]\.u_arbiter} $name]} {
      return "arbitration loop"
    }
  }
  if {[regexp {^u_bank\[\d+\]\.u_ram} $end_name]} {
    return "arbitration loop"
  }
  foreach name $names {
    if {[regexp {^u_ctx_(state|enq|dlv)} $name]} {
      return "context loop"
    }
  }
  return other
}

set classes [dict create]
set examples [dict create]
set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 0}]
set failing [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -corner slow]
foreach path_end $failing {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack]
    dict set examples $class [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  lassign [dict get $classes $class] count tns wns
  incr count
  set tns [expr {$tns + $slack}]
  set wns [expr {min($wns, $slack)}]
  dict set classes $class [list $count $tns $wns]
  if {$slack < [lindex [dict get $examples $class] 0]} {
    dict set examples $class [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

set report [open $::env(CLASS_REPORT) w]
puts $report "# $::env(CLASS_ODB), $::env(CLASS_PARASITICS) parasitics, clk [get_property [get_clocks clk] period] ps, slow corner"
puts $report [format "worst setup %.1f ps, tns %.1f ps, endpoints below %s ps %d; worst hold %.1f ps" \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  $margin [llength $failing] [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-18s %8s %10s %12s  %s" class endpoints "wns (ps)" "sum (ps)" "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count tns wns
  lassign [dict get $examples $class] slack start end
  puts $report [format "%-18s %8d %10.1f %12.1f  %s -> %s" $class $count \
    $wns $tns $start $end]
}

# Worst setup slack of each port group and of the arbitration loop,
# failing or not
proc worst_of {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if {[llength $paths] == 0} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts $report "\ngroup              in (ps)  out (ps)"
foreach group {enq free rpt egr ring scan} {
  set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
  set in [expr {[llength $inputs] ? [worst_of -from $inputs] : "-"}]
  set out [expr {[llength $outputs] ? [worst_of -to $outputs] : "-"}]
  puts $report [format "port %-13s %8s %9s" $group $in $out]
}
set arbiter_pins [get_pins -quiet -of_objects [get_cells -regexp {u_bank\[[0-9]+\]\.u_arbiter\..*}] -filter "direction == output"]
if {[llength $arbiter_pins] == 0} {
  utl::error FLW 1101 "No arbiter cell found"
}
puts $report [format "%-18s %8s" "arbitration loop" [worst_of -through $arbiter_pins]]
close $report
puts [exec cat $::env(CLASS_REPORT)]

# Clock skew and insertion delay at the port registers and the macros' clock pins
# Environment: ODB, SDC, FLOW_HOME, REPORT; SPEF_SLOW and SPEF_FAST once routed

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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Registers that launch to or capture from the ports, by clock
proc port_registers {inputs outputs} {
  set found {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
  }
  return [dict keys $found]
}

set port_groups [dict create \
  clk [port_registers [get_ports {enq_valid enq_data* free_ready rpt_valid rpt_data* egr_credit}] \
    [get_ports {enq_ready free_valid free_ptr* rpt_ready egr_valid egr_data*}]] \
  ring_clk [port_registers [get_ports {ring_in* ring_in_valid}] [get_ports {ring_out* ring_out_valid}]]]

set report [open $::env(REPORT) w]
puts $report [format "%-10s %-6s %-30s %6s %9s %9s %9s %9s %12s" \
  clock corner group count "mean ps" "min ps" "max ps" "skew ps" "worst off ps"]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set all {}
    set port {}
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      lappend all $time
      if {[get_full_name [get_cells -of_objects $pin]] in [dict get $port_groups $clock]} {
        lappend port $time
      }
    }
    foreach {group times} [list "all registers" $all "port registers" $port] {
      if {[llength $times] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst [expr {max($high - $mean, $mean - $low)}]
      puts $report [format "%-10s %-6s %-30s %6d %9s %9s %9s %9s %12s" $clock $corner $group [llength $times] \
        [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps $worst]]
    }

    # Macro clock pins against the registers' mean
    if {$clock eq "clk"} {
      foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
        if {[get_property $pin is_clock] != 1 && ![regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} {
          continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk $corner]} {
          puts $report [format "%-10s %-6s %-30s unclocked" $clock $corner [get_full_name $pin]]
          continue
        }
        set time [dict get $arrival clk $corner]
        puts $report [format "%-10s %-6s %-30s %6d %9s %9s %9s %9s %12s" $clock $corner [get_full_name $pin] 1 \
          [ps $time] - - - [ps [expr {$time - $mean}]]]
      }
    }
  }
}
close $report
puts [read [open $::env(REPORT)]]

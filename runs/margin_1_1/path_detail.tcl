# Named paths at one corner as sign-off loads it: clock and data terms, and the cells with their locations and nets
#
# Environment:
#   DETAIL_ODB    routed database
#   DETAIL_LIBS   Liberty files of the corner
#   DETAIL_SDC    mode SDC, sourced with ::clock_tree_built 1
#   DETAIL_SPEF   parasitics of the corner
#   DETAIL_PATHS  file of "max|min from to" lines (ports or pins, "-" for any)

foreach lib $::env(DETAIL_LIBS) {
  read_liberty $lib
}
read_db $::env(DETAIL_ODB)

# Parasitics before and after the constraints, as sign-off reads them, so
# that the mean-arrival register is picked on extracted delays.
read_spef $::env(DETAIL_SPEF)
set ::clock_tree_built 1
source $::env(DETAIL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DETAIL_SPEF)
set_cmd_units -time ps -capacitance fF

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
puts [format "DETAIL worst: setup %.2f ps, hold %.2f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach key [array names ::clock_arrival::chosen] {
  puts "DETAIL at_mean_arrival chose: $key"
}

proc object {name} {
  set found [get_ports -quiet $name]
  if {[llength $found] == 0} {
    set found [get_pins $name]
  }
  return $found
}

proc micron {value} {
  return [format %.2f [expr {double($value) / $::unit}]]
}

set handle [open $::env(DETAIL_PATHS)]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line side from to
  if {$from eq "-" && $to eq "-"} {
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
  }
  set between {}
  if {$from ne "-"} {
    lappend between -from [object $from]
  }
  if {$to ne "-"} {
    lappend between -to [object $to]
  }
  if {[llength [find_timing_paths {*}$between -path_delay $side -group_path_count 1]] == 0} {
    puts "DETAIL path $side $from to $to: no path"
    continue
  }
  puts "DETAIL path $side $from to $to"
  sta::redirect_string_begin
  report_checks {*}$between -path_delay $side -format full_clock_expanded \
    -fields {cap slew fanout} -digits 2
  set report [sta::redirect_string_end]
  puts $report

  # Clock terms read off the report
  set launch ""
  set capture ""
  set section launch
  foreach text [split $report \n] {
    if {[string match "*data arrival time*" $text]} {
      set section capture
    }
    if {[regexp {(-?\d+\.\d+)\s+([v^]) (\S+/CLK) } $text -> time edge pin]} {
      set $section [list $time $pin]
    }
  }
  regexp {(-?\d+\.\d+)\s+data arrival time} $report -> arrival
  regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism} $report -> crpr
  regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock uncertainty} $report -> uncertainty
  regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|hold) time} $report -> check
  regexp {(-?\d+\.\d+)\s+slack} $report -> slack
  set period [expr {$side eq "max" ? 1250.0 : 0.0}]
  if {$launch ne ""} {
    set launch_time [lindex $launch 0]
    puts [format "DETAIL terms: launch clock %.2f at %s, data %.2f, capture clock %.2f at %s, CRPR %.2f, uncertainty %.2f, library %.2f, slack %.2f ps" \
      $launch_time [lindex $launch 1] [expr {$arrival - $launch_time}] [expr {[lindex $capture 0] - $period}] \
      [lindex $capture 1] $crpr $uncertainty $check $slack]
  } else {
    puts [format "DETAIL terms: input arrival %.2f, capture clock %.2f at %s, CRPR %.2f, uncertainty %.2f, library %.2f, slack %.2f ps" \
      $arrival [expr {[lindex $capture 0] - $period}] [lindex $capture 1] $crpr $uncertainty $check $slack]
  }

  # Cells of the data path and where they stand; net lengths come from the DEF
  set section launch
  foreach text [split $report \n] {
    if {[string match "*data arrival time*" $text]} {
      break
    }
    if {![regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^]) (\S+)/(\S+) \((\S+)\)$} $text -> delay time edge name port master]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    set net [[$inst findITerm $port] getNet]
    puts [format "DETAIL cell %-44s %-24s x %8s y %7s net %-28s %3d pins, delay %7.2f, time %8.2f" \
      $name/$port $master [micron $x] [micron $y] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}] $delay $time]
  }
}

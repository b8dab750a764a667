# Hold slack of one input path and its terms, in a session loaded as the flow or as sign-off loads it
#
# Environment:
#   TERMS_ODB        routed database
#   TERMS_CORNERS    "slow fast" (the flow's corners) or "fast" (one corner, as sign-off)
#   SLOW_LIBS        Liberty files of the slow corner (with TERMS_CORNERS "slow fast")
#   FAST_LIBS        Liberty files of the fast corner
#   TERMS_SDC        mode SDC, sourced with ::clock_tree_built 1
#   TERMS_PRE_SDC    optional SDC read before it (the flow reads its stage SDC first)
#   TERMS_SPEF       parasitics read at every corner, or
#   TERMS_RCX_RULES  extraction rules: extract as the flow does and write TERMS_SPEF
#   TERMS_ESTIMATE   placement: estimated parasitics wherever the SPEF would be read (TERMS_RC sets the layer RC)
#   TERMS_SPEF_CORNERS  each (read_spef -corner for every corner) or one (a plain read_spef, as the final report)
#   TERMS_ORDER      sdc_first (the flow) or spef_first (sign-off: SPEF, SDC, SPEF again)
#   TERMS_REFERENCE  optional register clock pin that replaces at_mean_arrival for clk
#   TERMS_FROM, TERMS_TO  the path (port, pin)
#   TERMS_OUT        folder for the session's scratch SDC

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb $::env(TERMS_ODB)
set corners [env_or TERMS_CORNERS fast]
set order [env_or TERMS_ORDER spef_first]
set spef [env_or TERMS_SPEF ""]
set rules [env_or TERMS_RCX_RULES ""]
set from $::env(TERMS_FROM)
set to $::env(TERMS_TO)

# Libraries
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIBS) {
    read_liberty $lib
  }
}
read_db $odb
if {[env_or TERMS_RC ""] ne ""} {
  source $::env(TERMS_RC)
}

proc load_spef {file} {
  if {[env_or TERMS_ESTIMATE ""] ne ""} {
    estimate_parasitics -$::env(TERMS_ESTIMATE)
    return
  }
  if {[llength $::corners] > 1 && [env_or TERMS_SPEF_CORNERS each] eq "each"} {
    foreach corner $::corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

# Constraints
# The reference override edits the SDC text only where it asks for the
# mean-arrival register of clk, so every other line is sourced as written.
proc constrain {} {
  set ::clock_tree_built 1
  set reference [env_or TERMS_REFERENCE ""]
  if {$reference eq ""} {
    uplevel #0 [list source $::env(TERMS_SDC)]
  } else {
    set handle [open $::env(TERMS_SDC)]
    set text [read $handle]
    close $handle
    set fixed [list -clock clk -reference_pin [get_pins $reference]]
    set count [regsub -all {\[at_mean_arrival clk\]} $text "\[list $fixed\]" text]
    if {$count != 1} {
      error "expected one at_mean_arrival clk in $::env(TERMS_SDC), found $count"
    }
    uplevel #0 $text
  }
  set_propagated_clock [all_clocks]
}

if {[env_or TERMS_PRE_SDC ""] ne ""} {
  read_sdc $::env(TERMS_PRE_SDC)
}
if {$order eq "spef_first"} {
  load_spef $spef
  constrain
  load_spef $spef
} elseif {$order eq "sdc_first"} {
  constrain
  if {$rules ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  }
  load_spef $spef
} else {
  error "TERMS_ORDER must be sdc_first or spef_first"
}

# Whole-design figures
set_cmd_units -time ps -capacitance fF
set setup [expr {[llength $corners] > 1 || $corners eq "slow" ? [sta::worst_slack_cmd max] * 1e12 : "-"}]
puts [format "TERMS worst: setup %s ps, hold %.2f ps" \
  [expr {$setup eq "-" ? "-" : [format %.2f $setup]}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Worst hold ends of the session at each corner
foreach corner $corners {
  set picked [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack {*}$picked] {
    puts [format "TERMS hold end at %s: %.2f ps, %s to %s" $corner [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Register that the timer holds as reference of the input delay
set written [file join [env_or TERMS_OUT .] terms_[pid].sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set held ""
foreach line [split [read $handle] \n] {
  if {[string match "*set_input_delay*-min*" $line] && [string first "\{$from\}" $line] >= 0} {
    regexp {reference_pin \[get_pins \{([^\}]*)\}\]} $line -> held
  }
}
close $handle
file delete $written
puts "TERMS reference held for $from: [expr {$held eq "" ? "none" : $held}]"
foreach key [array names ::clock_arrival::chosen *] {
  puts "TERMS at_mean_arrival chose: $key"
}

# Clock arrivals of the reference register at every corner
if {$held ne "" && [info commands ::clock_arrival::edges] ne ""} {
  set vertex [lindex [[get_pins $held] vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      puts [format "TERMS reference %s arrival %s: %.2f ps" $side $key [expr {$time * 1e12}]]
    }
  }
  set means [lindex [::clock_arrival::measure clk] 2]
  dict for {corner time} $means {
    puts [format "TERMS mean clock arrival at corner %s: %.2f ps" $corner [expr {$time * 1e12}]]
  }
}

# The path at the fast corner
set corner_args [expr {[llength $corners] > 1 ? [list -corner fast] : {}}]
sta::redirect_string_begin
report_checks -from [get_ports $from] -to [get_pins $to] -path_delay min {*}$corner_args \
  -format full_clock_expanded -fields {slew cap} -digits 2
set report [sta::redirect_string_end]
puts $report

# Terms read off the report, in ps
set endpoint [file dirname $to]
set section launch
set last ""
set terms [dict create]
foreach line [split $report \n] {
  if {[regexp {data arrival time} $line]} {
    set section capture
  }
  if {![regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^] .*|[a-z].*)$} $line -> delay time what]} {
    continue
  }
  if {[string match "*input external delay*" $what]} {
    dict set terms reference_clock [lindex $last 0]
    dict set terms reference_pin [lindex $last 1]
  } elseif {$section eq "launch" && [string first "$from (in)" $what] >= 0} {
    dict set terms port $time
  } elseif {$section eq "capture" && [string first "$endpoint/CLK " $what] >= 0} {
    dict set terms capture_clock $time
  } elseif {[string match "*clock uncertainty*" $what]} {
    dict set terms uncertainty $delay
  } elseif {[string match "*clock reconvergence pessimism*" $what]} {
    dict set terms crpr $delay
  } elseif {[string match "*library hold time*" $what]} {
    dict set terms hold_time $delay
  }
  if {[regexp {(\S+/CLK) } $what -> pin]} {
    set last [list $time $pin]
  }
}
if {[regexp {(-?\d+\.\d+)\s+slack} $report -> slack]} {
  dict set terms slack $slack
}
if {[regexp {(-?\d+\.\d+)\s+data arrival time} $report -> arrival]} {
  dict set terms arrival $arrival
}
foreach key {reference_pin reference_clock port arrival capture_clock uncertainty crpr hold_time slack} {
  if {![dict exists $terms $key]} {
    error "no $key in the path report"
  }
}
puts [format "TERMS path: reference %s at %.2f, data %.2f after it, arrival %.2f; capture clock %.2f, uncertainty %.2f, CRPR %.2f, hold time %.2f; slack %.2f ps" \
  [dict get $terms reference_pin] [dict get $terms reference_clock] \
  [expr {[dict get $terms arrival] - [dict get $terms reference_clock]}] [dict get $terms arrival] \
  [dict get $terms capture_clock] [dict get $terms uncertainty] [dict get $terms crpr] \
  [dict get $terms hold_time] [dict get $terms slack]]

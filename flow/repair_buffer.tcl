# Slew repair on the routed block (base flow)
# Reads the routed and filled database with the parasitics that
# flow/repair_extract.tcl extracted from it, and buffers the far loads of
# every signal net whose slew at a load pin comes within REPAIR_SLEW_MARGIN
# percent of the limit at either corner. The global-route estimate that the
# flow repairs against reads such nets' slew low: the 53-load bearer select
# of run_12 read 172 ps on the placement estimate and 331 ps extracted at
# FF, against the Liberty limit of 320 ps.
#
# Each buffer takes the loads within REPAIR_CLUSTER_UM of the worst hot pin
# left on the net and stands at their centroid, until no hot pin is left.
# The other cells stay where they are (LOCKED through the legalization),
# only the nets whose pins changed lose their wires, and the router routes
# those again. The
# database is written from this session, which never extracted, so the
# router's patches on the untouched wires stay.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before the constraints, so that the port budgets count from
# the register that sign-off picks, and after them for the constraints' loads
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
source $::env(WISHRAM_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}

# The timer reports in the SDC's unit, ps
set limit_ps [sta::max_slew_check_limit]
if {$limit_ps <= 0 || $limit_ps > 1e4} {
  utl::error FLW 951 "No slew limit found ($limit_ps)"
}
set threshold_ps [expr {$limit_ps * (1.0 - $::env(REPAIR_SLEW_MARGIN) / 100.0)}]
set violations_before [sta::max_slew_violation_count]
utl::info FLW 952 [format "Slew limit %.1f ps, repair threshold %.1f ps; %d pins over the limit; setup %s ps, hold %s ps" \
  $limit_ps $threshold_ps $violations_before \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# Signal nets with load pins over the threshold, at the worse corner.
# Clock nets are the tree's: a net that reaches a clock pin is left out.
proc reaches_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk GCLK}} {
      return 1
    }
  }
  return 0
}
set hot [dict create]
set loads_of [dict create]
set counted 0
foreach pin [get_pins -hierarchical *] {
  if {[sta::pin_direction $pin] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  dict lappend loads_of $name [list $iterm $pin]
  set slew_ps [get_property $pin slew_max]
  if {$slew_ps > $limit_ps} {
    incr counted
  }
  if {$slew_ps > $threshold_ps} {
    dict lappend hot $name [list $iterm $slew_ps]
  }
}
foreach name [dict keys $hot] {
  if {[reaches_clock_pin [$block findNet $name]]} {
    dict unset hot $name
  }
}
# The pin scan must see every violation that the timer counts
if {$counted < $violations_before} {
  utl::error FLW 953 "The pin scan found $counted pins over the limit, the timer $violations_before"
}
utl::info FLW 957 "[dict size $hot] nets within the slew margin"
if {[dict size $hot] == 0} {
  utl::info FLW 956 "No net within the slew margin: the database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_repair_buffer.odb
  exit
}

# Fill cells out, and the router told which nets change
remove_fillers
global_route -start_incremental

set existing {}
set unlock {}
foreach inst [$block getInsts] {
  lappend existing $inst
}

# One buffer per hot net, at the centroid of its hot pins, for the loads
# around it
set buffer_cell [lindex [get_lib_cells $::env(REPAIR_BUFFER_CELL)] 0]
set radius [expr {$::env(REPAIR_CLUSTER_UM) * $dbu}]
set changed_nets {}
set serial 0
dict for {name pins} $hot {
  set net [$block findNet $name]
  set loads [llength [dict get $loads_of $name]]
  # Hot pins, worst first; each round takes the loads within the radius of
  # the worst pin left, so that a net with several far clusters gets a
  # buffer for each.
  set remaining [lsort -real -decreasing -index 1 $pins]
  set taken [dict create]
  set rounds 0
  while {[llength $remaining] > 0} {
    if {[incr rounds] > $::env(REPAIR_BUFFERS_PER_NET)} {
      utl::error FLW 964 "Net $name: more than $::env(REPAIR_BUFFERS_PER_NET) clusters of hot pins"
    }
    lassign [lindex $remaining 0] seed worst
    lassign [$seed getAvgXY] ok seed_x seed_y
    set group {}
    set members {}
    set sx 0.0
    set sy 0.0
    foreach entry [dict get $loads_of $name] {
      lassign $entry iterm pin
      if {[dict exists $taken $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
        lappend group $pin
        lappend members $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    # A buffer for every load of the net splits it only if it stands away
    # from the driver; once an earlier buffer took loads, the driver's wire
    # is split already
    if {[llength $group] == $loads} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] ok driver_x driver_y
          if {abs($driver_x - $cx) + abs($driver_y - $cy) <= $radius} {
            utl::error FLW 954 "Net $name: every load lies within the cluster beside the driver, a buffer would not split it"
          }
        }
      }
    }
    foreach iterm $members {
      dict set taken $iterm 1
    }
    set left {}
    foreach entry $remaining {
      if {![dict exists $taken [lindex $entry 0]]} {
        lappend left $entry
      }
    }
    set remaining $left
    incr serial
    # insert_buffer appends a serial number to both names
    set made [insert_buffer -buffer_cell $buffer_cell -load_pins $group \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
      -buffer_name repair_slew_buf_$serial -net_name repair_slew_net_$serial]
    set buffer [sta::sta_to_db_inst $made]
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 961 "insert_buffer made no buffer for $name"
    }
    lappend changed_nets $net [[$buffer findITerm Y] getNet]
    utl::info FLW 955 [format "Net %s: worst %.1f ps, %d of %d loads to %s at (%.2f, %.2f)" \
      $name $worst [llength $group] $loads [$buffer getName] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
}

# Legalize the new buffers only
foreach inst $existing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlock $inst
  }
}
detailed_placement
foreach inst $unlock {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets lose their wires and are routed again; the others keep
# their wires, and lose their guides so that the router leaves them.
set reroute [dict create]
foreach net $changed_nets {
  if {$net eq "NULL"} {
    utl::error FLW 960 "A net of the slew repair is missing"
  }
  dict set reroute [$net getName] $net
}

# Nets of pins that the router found without access in an earlier attempt
# (DRT-1231) lose their wires too, and keep their guides
set stuck_pins {}
if {[info exists ::env(REPAIR_STUCK_PINS)] && [file exists $::env(REPAIR_STUCK_PINS)]} {
  set stream [open $::env(REPAIR_STUCK_PINS)]
  set stuck_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $stuck_pins {
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 966 "No pin $name to route again"
  }
  set net [[$inst findITerm $pin_name] getNet]
  dict set reroute [$net getName] $net
  utl::info FLW 967 "Net [$net getName] of $name routed again"
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $reroute [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 958 "[dict size $reroute] nets to route again; guides cleared on $cleared others"

set drt_args {}
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_buffer_drc.rpt -verbose 1 {*}$drt_args
if {![design_is_routed]} {
  utl::error FLW 959 "The slew repair left nets unrouted"
}
set drc_report $::env(REPORTS_DIR)/5_4_repair_buffer_drc.rpt
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$markers > 0} {
  utl::error FLW 962 "The slew repair's routing left $markers violations ($drc_report)"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_buffer_antennas.log]
if {$antennas > 0} {
  utl::error FLW 963 "The slew repair's routing left $antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_repair_buffer.odb

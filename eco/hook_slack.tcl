# Slack through each hook gate and each taken spare, from extracted parasitics
# Environment: HOOK_ODB (a results file name), HOOK_SPEF (optional), HOOK_REPORT; run
# through the flow's "run" target

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOOK_ODB) [file rootname $::env(HOOK_ODB)].sdc

set block [ord::get_db_block]
# Parasitics before the constraints, so that the port budgets count from
# the register that sign-off picks, and after them for the constraints' loads.
# Without HOOK_SPEF the database is extracted in this session.
if {[info exists ::env(HOOK_SPEF)] && $::env(HOOK_SPEF) ne ""} {
  set spef $::env(HOOK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(HOOK_REPORT)].spef
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(WISHRAM_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# A spare is taken when one of its data inputs (not the clock or scan pins)
# is on a net that no tie cell drives
proc taken_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 1
    }
  }
  return 0
}

# Worst slack through an output pin at one corner, with the path's ends
proc through {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return [list untimed - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(HOOK_REPORT) w]
puts $report "# $::env(HOOK_ODB), clk [get_property [get_clocks clk] period] ps, setup at SS and hold at FF (ps)"
puts $report [format "setup worst %.1f, hold worst %.1f" [sta::format_time [sta::worst_slack_cmd max] 3] \
  [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report "cell master setup_SS hold_FF setup_startpoint setup_endpoint"
set points {}
foreach unit {enq free} {
  for {set k 0} {$k < 8} {incr k} {
    lappend points [$block findInst hook_${unit}_request_$k]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [taken_spare $inst]} {
    lappend points $inst
  }
}
foreach inst $points {
  if {$inst eq "NULL"} {
    utl::error FLW 1100 "A hook gate is missing"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach pin $outputs {
    lassign [through $pin max slow] setup start end
    lassign [through $pin min fast] hold
    puts $report [join [list [get_full_name $pin] [[$inst getMaster] getName] $setup $hold $start $end] " "]
  }
}
close $report
puts [exec cat $::env(HOOK_REPORT)]

# Extracted timing of the trial patch on a copy of the released base

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TRIAL_ODB)] 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(WISHRAM_SDC)
set_propagated_clock [all_clocks]

# Extraction in this session only; no database is written from it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/trial_[file rootname [file tail $::env(TRIAL_ODB)]].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

set report [open $::env(TRIAL_REPORT) w]
puts $report "database [file tail $::env(TRIAL_ODB)]"
puts $report [format "setup SS worst %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold FF worst %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Slack at a flop's D pin at one corner, in ps
proc d_slack {inst delay corner} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Request flops of the walk engines, whose D cones feed the banks' urgent
# registers, and the patch's own flops
puts $report "\nendpoint setup_SS hold_FF"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [string map {"\\" ""} [$inst getName]]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^u_walk\[\d\]\.u_engine\.bank_request\[\d\]} $name] ||
      [regexp {^u_enq\.bank_request\[\d\]} $name] ||
      [regexp {(\.urgent|\.urgent_n|\.denials\[\d\]|\.bank_free)\$} $name]} {
    puts $report "$name [d_slack $inst max slow] [d_slack $inst min fast]"
  }
}

# Patch cells by master, and how far each gate sits from its loads
set masters [dict create]
puts $report "\npatch cell master loads farthest_load_um"
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {![string match eco_* $name] && !([[$inst getMaster] isSequential] &&
      [regexp {(\.urgent|\.urgent_n|\.denials\[\d\]|\.bank_free)\$} $name])} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads 0
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set other [[$load getInst] getBBox]
      set load_x [expr {([$other xMin] + [$other xMax]) / 2}]
      set load_y [expr {([$other yMin] + [$other yMax]) / 2}]
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      set far [expr {max($far, $distance)}]
      incr loads
    }
  }
  puts $report [format "%s %s %d %.1f" $name $master $loads [expr {double($far) / $dbu}]]
}
puts $report "\ncells by master"
dict for {master count} $masters {
  puts $report "$master $count"
}
close $report

foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(TRIAL_REPORT)
}
utl::info FLW 1060 "Trial report in $::env(TRIAL_REPORT)"

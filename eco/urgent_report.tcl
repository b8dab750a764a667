# Extracted timing of the URGENT_EN change, its spares and repeaters

source $::env(SCRIPTS_DIR)/load.tcl
set odb $::env(URGENT_ODB)
set ::env(RESULTS_DIR) [file dirname $odb]
load_design [file tail $odb] 6_0_base.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction in this session only. The parasitics are read before the
# constraints too, as eco/eco_fix.tcl and sign-off read them, so that the
# port budgets count from the same register.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(URGENT_REPORT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(WISHRAM_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

source [file join [file dirname [info script]] hold_clocks.tcl]

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc sta_registers {} {
  set registers [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0} {
      dict set registers [string map {"\\" ""} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
  }
  return $registers
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc worst {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 1230 "No timed path to [get_full_name $pin] at $corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Cells of the change: the drivers of its nets and the flops they feed
set cells {}
set nets {}
foreach net [$block getNets] {
  if {[string match eco_urgent_* [$net getName]]} {
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set flop [expr {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D" &&
        [string match spare_* [$inst getName]] && ![string match eco_urgent_bank* [$net getName]]}]
      if {([$iterm isOutputSignal] || $flop) && [$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
  }
}
if {[llength $nets] == 0 && ![env_var_equals URGENT_BEFORE 1]} {
  utl::error FLW 1231 "No URGENT_EN nets (eco_urgent_*) in $odb"
}

set report [open $::env(URGENT_REPORT) w]
puts $report "database $odb, core period $::env(CORE_PERIOD_PS) ps"
puts $report "setup SS worst [ps [sta::worst_slack_cmd max]] ps, tns [ps [sta::total_negative_slack_cmd max]] ps"
puts $report "hold FF worst [ps [sta::worst_slack_cmd min]] ps, tns [ps [sta::total_negative_slack_cmd min]] ps"

# Spares taken, with the wire of the net that each drives
puts $report "\ncell master x_um y_um output_net loads farthest_load_um wire_segments_um"
foreach name [lsort $cells] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    set far 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [centre [$load getInst]] lx ly
      set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
      incr loads
    }
    set length 0
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "rect"} {
          lassign $shape kind layer x0 y0 x1 y1
          incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
      }
    }
    puts $report "$name [[$inst getMaster] getName] [um $x] [um $y] [$net getName] $loads [um $far] [um $length]"
  }
}

# Spares left for later changes, by master: every data input on a tie
# net, and the outputs open or on the scan chain (through hold buffers)
proc scan_only {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      continue
    }
    if {![string match hold* [$inst getName]] || ![scan_only [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}
set left [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tie 1
        }
      }
      set free [expr {$free && $tie}]
    } elseif {[$iterm isOutputSignal]} {
      set free [expr {$free && [scan_only $net]}]
    }
  }
  if {$free} {
    dict incr left [[$inst getMaster] getName]
  }
}
puts $report "\nspares left: [tcl::mathop::+ 0 {*}[dict values $left]]"
dict for {master count} [lsort -stride 2 $left] {
  puts $report "$master $count"
}

# Endpoints of the change: every flop D that a changed net reaches
puts $report "\nendpoint setup_SS_ps hold_FF_ps"
set endpoints [list [[dict get [sta_registers] u_reg_bridge.ack_rdata\[2\]] getName]]
for {set k 0} {$k < 8} {incr k} {
  foreach pin [[$block findInst hook_enq_request_$k] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      foreach driver [[$pin getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [string match spare_*sdfh* [$inst getName]]} {
          lappend endpoints [$inst getName]
        }
      }
    }
  }
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend endpoints [$inst getName]
    }
  }
}
foreach name [lsort -unique $endpoints] {
  set pin [get_pins $name/D]
  puts $report "$name [worst $pin max slow] [worst $pin min fast]"
}
close $report
if {[env_var_equals URGENT_BEFORE 1]} {
  exit
}

# Repeater chain: the path from the register through every repeater
set chain [lsort [lsearch -all -inline [lmap net $nets {$net getName}] eco_urgent_enable_n_*]]
set last [$block findNet [lindex [lsort -dictionary $chain] end]]
set far_pin ""
foreach iterm [$last getITerms] {
  if {[$iterm isInputSignal]} {
    set gate [$iterm getInst]
    set out [[$gate findITerm Y] getNet]
    foreach load [$out getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set candidate [get_pins [[$load getInst] getName]/D]
        if {$far_pin eq "" || [worst $candidate max slow] < [worst $far_pin max slow]} {
          set far_pin $candidate
        }
      }
    }
  }
}
foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -scenes $corner -through [get_nets [lindex [lsort -dictionary $chain] end]] -to $far_pin \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(URGENT_REPORT)
}
foreach {delay corner} {max slow min fast} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(URGENT_REPORT)
}

utl::info FLW 1232 "URGENT_EN report in $::env(URGENT_REPORT)"

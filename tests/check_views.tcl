# OpenROAD sessions of tests/check_views.py (STEP pins, own, underated or macro)

set step $::env(STEP)

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# Block terminals of the routed database
if {$step eq "pins"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $::env(OUT) w]
  set die [$block getDieArea]
  puts $out "block [$block getName]"
  puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "bterm $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "box $name [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
  }
  puts $out "end"
  close $out
  exit 0
}

# The functional SDC with the named commands left out
proc source_without {file commands} {
  foreach command $commands {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
  }
  source $file
  foreach command $commands {
    rename ::$command {}
    rename ::kept_$command ::$command
  }
}

# The block's own timing at one corner, with the sign-off's derates
# Every budgeted port gets a delay of 0 from its clock's ideal edge, so a
# slack reads directly as the model's arc. Outputs are timed without their
# load first, as the model's arcs are written, and with the SDC's load after
# the SPEF is read again, since the reduced nets keep the load of the read.
if {$step eq "own"} {
  suppress_message STA 1212
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  source_without $::env(FUNC_SDC) {set_driving_cell set_load set_input_delay set_output_delay}
  set_propagated_clock [all_clocks]

  set groups [dict create]
  set loads {}
  set file [open $::env(PORTS)]
  while {[gets $file line] >= 0} {
    lassign $line group kind clock load port
    dict set groups $group [list kind $kind clock $clock]
    lappend members($group) $port
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      lappend loads $port $load
    }
  }
  close $file
  read_spef $::env(SPEF)

  set out [open $::env(OUT) w]
  proc measure {label kinds} {
    dict for {group entry} $::groups {
      set kind [dict get $entry kind]
      if {$kind ni $kinds} {
        continue
      }
      set ports [get_ports $::members($group)]
      foreach side {max min} {
        if {$kind eq "input"} {
          set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
        }
        set found 0
        foreach end $ends {
          if {[get_name [get_property $end endpoint_clock]] ne [dict get $entry clock]} {
            continue
          }
          set point [lindex [get_property $end points] end]
          puts $::out "$label $group $kind $side [format %.4f [get_property $end slack]] [format %.4f [get_property $point arrival]] [get_full_name [get_property $end endpoint]]"
          set found 1
        }
        if {!$found} {
          puts $::out "$label $group $kind $side none"
        }
      }
    }
  }
  measure ocv {input output}

  # reference registers of the port budgets, with the derates
  set file [open $::env(REFERENCES)]
  while {[gets $file line] >= 0} {
    lassign $line clock name
    set pin [get_pins $name]
    puts $out "reference $clock [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]]"
  }
  close $file
  foreach {port load} $loads {
    set_load $load [get_ports $port]
  }
  read_spef $::env(SPEF)
  measure ocv_load {output}
  unset_timing_derate
  measure nominal_load {input output}
  puts $out "end"
  close $out
  exit 0
}

# A model written as write_timing_model writes it from the SDC, which sets
# the derates aside
if {$step eq "underated"} {
  suppress_message STA 1212
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  set ::clock_tree_built 1
  source_without $::env(FUNC_SDC) {set_driving_cell set_load}
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(BLOCK) $::env(OUT)
  exit 0
}

if {$step ne "macro"} {
  puts "FAIL: unknown STEP $step"
  exit 1
}

# Kit, macros and the block's own views at one corner
# The kit's SIMPLE libraries put timing groups on output pins. The flow's
# platform scripts silence the same warning.
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)

set block_name $::env(BLOCK)
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  puts "VIEWS: FAIL no LEF master $block_name"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "VIEWS: master [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
set lib_cells [get_lib_cells -quiet */$block_name]
puts "VIEWS: libcells [llength $lib_cells]"

read_verilog $::env(TOP_VERILOG)
link_design $::env(TOP)

# A die with room around the slice, and the slice placed in it
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20.0
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]]
place_inst -name u_slice -origin [list $margin $margin] -orientation R0 -status FIRM

set inst [[ord::get_db_block] findInst u_slice]
if {$inst eq "NULL"} {
  puts "VIEWS: FAIL no instance u_slice"
  exit 1
}
set box [$inst getBBox]
puts "VIEWS: placed [[$inst getMaster] getName] [$inst getPlacementStatus] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
puts "VIEWS: cell [get_full_name [get_lib_cells -of_objects [get_cells u_slice]]]"

# Supplies as the top reads them
set lib_cell [get_lib_cells -of_objects [get_cells u_slice]]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set port [$lib_cell find_liberty_port $name]
  if {$port eq "NULL"} {
    puts "VIEWS: supply $name [$mterm getSigType] none none"
  } else {
    puts "VIEWS: supply $name [$mterm getSigType] [sta::liberty_port_direction $port] [$port is_pwr_gnd]"
  }
}

# Port budgets as the top sees them
read_sdc $::env(TOP_SDC)
report_checks -path_delay max -format full_clock -digits 3
report_checks -path_delay min -format full_clock -digits 3

proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

puts "VIEWS: input_setup [worst_slack -path_delay max -from [all_inputs]]"
puts "VIEWS: input_hold [worst_slack -path_delay min -from [all_inputs]]"
puts "VIEWS: output_setup [worst_slack -path_delay max -to [all_outputs]]"
puts "VIEWS: done"

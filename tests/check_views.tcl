# OpenROAD sessions of tests/check_views.py (STEP pins or macro)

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

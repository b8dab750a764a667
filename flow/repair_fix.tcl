# Timing repair on the routed block (base flow)
# Reads the routed database named by REPAIR_ODB (the slew repair's
# 5_4_repair_buffer.odb), repairs setup against extracted parasitics by
# threshold swaps only, and writes the stage's 5_route.odb, which the final
# report and the GDS take. A swap between threshold flavours keeps the
# footprint and the pins, so the routing stands. Buffers that the routed
# block needs come from flow/repair_buffer.tcl, which routes them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_ODB) 5_1_grt.sdc

set block [ord::get_db_block]

# Extracted parasitics at both corners, read before the constraints too,
# so that the port budgets count from the register that sign-off picks near
# the mean clock arrival (run record margin_1_1), and again after them,
# since a load that the constraints set is timed only once they are read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_repair_routed.spef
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
utl::info FLW 940 "Before the repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup by threshold swaps
# repair_timing with only threshold swaps stopped with a segmentation
# fault on this block, so the cells of each failing path go to SLVT here.
set ::db [ord::get_db]
proc swap_path {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    # A cell on a path with little hold left keeps its flavour
    if {[get_property $pin slack_min] < $::env(REPAIR_HOLD_MARGIN)} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
      set master [$::db findMaster $faster]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}
for {set round 0} {$round < 5 && [sta::worst_slack_cmd max] < 0} {incr round} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    swap_path $path_end
  }
}

# Reserve for the metal-only change
# REPAIR_RESERVE lists pins (the hook gates' outputs) with the setup slack in
# ps that paths through them keep at SS, so that the change's later loss on
# them still leaves the block passing.
if {[info exists ::env(REPAIR_RESERVE)] && $::env(REPAIR_RESERVE) ne ""} {
  set reserves {}
  set stream [open $::env(REPAIR_RESERVE)]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line -> name reserve]} {
      utl::error FLW 947 "$::env(REPAIR_RESERVE) line $number is not PIN RESERVE_PS: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 948 "$::env(REPAIR_RESERVE) line $number: no pin $name"
    }
    lappend reserves $pin $reserve
  }
  close $stream
  for {set round 0} {$round < 5} {incr round} {
    set short 0
    foreach {pin reserve} $reserves {
      set path_end [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
      if {$path_end ne "" && [get_property $path_end slack] < $reserve} {
        swap_path $path_end
        incr short
      }
    }
    if {$short == 0} {
      break
    }
  }
  foreach {pin reserve} $reserves {
    set path_end [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    set slack [get_property $path_end slack]
    utl::info FLW 949 [format "Reserve %s: %.1f ps, %s" [get_full_name $pin] $slack \
      [expr {$slack >= $reserve ? "kept ($reserve ps)" : "short of $reserve ps"}]]
  }
}

# Every change must be a swap in place
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 941 "The repair added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[footprint $old] ne [footprint $new]} {
    utl::error FLW 942 "The repair resized $name from $old to $new"
  }
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 943 "The repair removed cells"
}
utl::info FLW 944 "Repair: $swapped threshold swaps; setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
set hold_ps [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold_ps < 0} {
  utl::error FLW 945 "Hold fails after the threshold swaps"
} elseif {$hold_ps < $::env(REPAIR_HOLD_MARGIN)} {
  utl::warn FLW 945 "Hold is below the $::env(REPAIR_HOLD_MARGIN) ps margin after the threshold swaps"
}
report_check_types -max_slew -max_capacitance -violators
set slew_left [sta::max_slew_violation_count]
if {$slew_left > 0} {
  utl::warn FLW 946 "$slew_left pins over the slew limit after the repair"
} else {
  utl::info FLW 946 "No pin over the slew limit at either corner after the repair"
}

# Extraction dropped the router's patches from this session's wires, so the
# swaps go onto a fresh copy of the routed database.
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    lappend swaps [$inst getName] $master
  }
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb

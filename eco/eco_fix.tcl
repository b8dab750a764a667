# Setup repair of the ECO revision on its routed database
# Reads the routed patch (ECO_FIX_INPUT), repairs setup against
# extracted parasitics by threshold swaps on the cone of the failing paths
# (eco/swap_cone.tcl), and writes 5_route.odb, which the final report and
# the GDS take. The swaps stay within the revision's cell budget: at most
# ECO_CELL_BUDGET cells added, resized or moved in all, counted against the
# base's final database (6_0_base.odb). A swap between threshold flavours
# keeps the footprint and the pins, so the routing stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FIX_INPUT) 5_1_grt.sdc
source [file join [file dirname [info script]] swap_cone.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Extracted parasitics at both corners, read before the constraints too,
# so that the port budgets count from the register that sign-off picks near
# the mean clock arrival, and again after them for the constraints' loads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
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
utl::info FLW 1031 "Before the repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# What the patch already spent of the budget, against the base
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESULTS_DIR)/6_0_base.odb
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set box [$inst getBBox]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
odb::dbDatabase_destroy $base_db
set spent 0
set before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set before $name $master
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    incr spent
    continue
  }
  lassign [dict get $base_cells $name] base_master x y
  set box [$inst getBBox]
  if {$base_master ne $master || $x != [$box xMin] || $y != [$box yMin]} {
    incr spent
  }
}
if {[env_var_equals ECO_METAL_ONLY 1] && $spent > 0} {
  utl::error FLW 1038 "The metal-only patch added, resized or moved $spent cells"
}
set budget [expr {$::env(ECO_CELL_BUDGET) - $spent}]
utl::info FLW 1032 "The patch added, resized or moved $spent cells; $budget of $::env(ECO_CELL_BUDGET) are left for swaps"

set margin [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
set swapped [swap_cone $db $budget 8 $margin]
# Swaps that the later ones made needless go back, and the freed budget
# goes to the paths below the margin, one cell at a time
for {set round 0} {$round < 4 && [sta::worst_slack_cmd max] < $margin} {incr round} {
  set kept [undo_swaps $db $swapped $before]
  utl::info FLW 1037 "Round $round: [expr {[llength $swapped] - [llength $kept]}] swaps undone, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {[llength $kept] == [llength $swapped]} {
    break
  }
  set swapped [concat $kept [swap_cone $db [expr {$budget - [llength $kept]}] 1 $margin]]
}
utl::info FLW 1033 "Repair: [llength $swapped] threshold swaps; setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
if {[sta::worst_slack_cmd max] < 0} {
  utl::warn FLW 1034 "Setup still fails after [llength $swapped] swaps, the budget's end"
}
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 1035 "Hold fails after the repair"
}
report_check_types -max_slew -max_capacitance -violators
set slew_left [sta::max_slew_violation_count]
if {$slew_left > 0} {
  utl::warn FLW 1036 "$slew_left pins over the slew limit after the repair"
}

# Extraction dropped the router's patches from this session's wires, so the
# swaps go onto a fresh copy of the routed database.
set swaps {}
foreach name $swapped {
  lappend swaps $name [[[$block findInst $name] getMaster] getName]
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_FIX_INPUT)
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb

# Hand-off views of the final block, one corner a session
# VIEW selects what this session writes:
#   SS, TT, FF   the Liberty timing model at that corner (wishram_CORNER.lib)
#   abstract     the LEF abstract and the netlist (wishram.lef, wishram.v)
#   func, shift  the SDC of that mode with the tree built (wishram_MODE.sdc)
# With several corners loaded in one session, a fast view gets the slow
# corner's clock-to-output, so every Liberty view has a session of its own.
# The Liberty views are written from the functional SDC without its
# set_driving_cell, since the arcs would otherwise count that driver, and a
# top has drivers of its own.

set view $::env(VIEW)
set out $::env(VIEWS_DIR)
file mkdir $out

proc read_corner_libs {tag} {
  foreach lib [concat $::env(${tag}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# The SDC of a mode, with the tree built; set_driving_cell is skipped when
# the caller asks, and the count of skipped lines is returned.
proc source_mode_sdc {file skip_driving_cell} {
  set ::clock_tree_built 1
  set ::skipped_driving_cells 0
  if {$skip_driving_cell} {
    rename ::set_driving_cell ::wishram_set_driving_cell
    proc ::set_driving_cell {args} {
      incr ::skipped_driving_cells
    }
  }
  source $file
  if {$skip_driving_cell} {
    rename ::set_driving_cell {}
    rename ::wishram_set_driving_cell ::set_driving_cell
  }
  return $::skipped_driving_cells
}

set corner_tags [dict create SS WC TT TC FF BC]

if {[dict exists $corner_tags $view]} {
  read_corner_libs [dict get $corner_tags $view]
  read_db $::env(FINAL_ODB)
  set skipped [source_mode_sdc $::env(FUNC_SDC) 1]
  if {$skipped == 0} {
    utl::error FLW 970 "The functional SDC set no driving cell to leave out"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(FINAL_SPEF)
  set file $out/wishram_$view.lib
  write_timing_model -library_name wishram_$view -cell_name wishram $file
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 971 "No timing model written at $view"
  }
  utl::info FLW 972 "Wrote $file (setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps at $view)"
} elseif {$view eq "abstract"} {
  read_corner_libs TC
  read_db $::env(FINAL_ODB)
  write_abstract_lef -bloat_occupied_layers $out/wishram.lef
  # Cells with no Liberty view (taps and fill) are physical only
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && [[$inst getMaster] isCore] && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/wishram.v
  utl::info FLW 973 "Wrote $out/wishram.lef and $out/wishram.v (left out of the netlist: [lsort $physical])"
  foreach file {wishram.lef wishram.v} {
    if {![file exists $out/$file] || [file size $out/$file] == 0} {
      utl::error FLW 974 "No $file written"
    }
  }
} elseif {$view in {func shift}} {
  read_corner_libs TC
  read_db $::env(FINAL_ODB)
  source_mode_sdc $::env([string toupper $view]_SDC) 0
  set file $out/wishram_$view.sdc
  write_sdc -no_timestamp $file
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 976 "No $file written"
  }
  utl::info FLW 977 "Wrote $file"
} else {
  utl::error FLW 975 "Unknown view $view"
}

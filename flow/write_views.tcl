# Hand-off views of the final block, one corner a session
# VIEW selects what this session writes:
#   SS, TT, FF   the Liberty timing model at that corner (wishram_CORNER.lib)
#   abstract     the LEF abstract and the netlist (wishram.lef, wishram.v)
#   func, shift  the SDC of that mode with the tree built (wishram_MODE.sdc)
# With several corners loaded in one session, a fast view gets the slow
# corner's clock-to-output, so every Liberty view has a session of its own.
# The Liberty views are written from the functional SDC without its
# set_driving_cell and set_load, since the arcs would otherwise count that
# driver and load, and a top has drivers and loads of its own.

set view $::env(VIEW)
set here [file dirname [file normalize [info script]]]
set out $::env(VIEWS_DIR)
file mkdir $out

proc read_corner_libs {tag} {
  foreach lib [concat $::env(${tag}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# The SDC of a mode, with the tree built. The commands named in skip are
# left out and counted, and each set_timing_derate is also kept in
# ::timing_derates.
proc source_mode_sdc {file skip} {
  set ::clock_tree_built 1
  set ::timing_derates {}
  set ::skipped [dict create]
  foreach command $skip {
    dict set ::skipped $command 0
    rename ::$command ::wishram_$command
    proc ::$command {args} "dict incr ::skipped $command"
  }
  rename ::set_timing_derate ::wishram_set_timing_derate
  proc ::set_timing_derate {args} {
    lappend ::timing_derates $args
    ::wishram_set_timing_derate {*}$args
  }
  source $file
  foreach command [concat $skip set_timing_derate] {
    rename ::$command {}
    rename ::wishram_$command ::$command
  }
  return $::skipped
}

# Factors of the recorded derates: {cell|net {early|late factor}}, and
# {lib_cell {NAME {early|late factor}}} for derates on library cells
proc derate_factors {} {
  set factors [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0} lib_cell {}]
  foreach call $::timing_derates {
    set flags [lsearch -all -inline -glob $call -*]
    set values [lsearch -all -inline -not -glob $call -*]
    set unknown [lsearch -all -inline -not -regexp $flags {^-(early|late|cell_delay|net_delay)$}]
    if {$unknown ne "" || [llength $values] ni {1 2} || [llength $flags] != 2} {
      utl::error FLW 978 "set_timing_derate $call is not a derate that the views carry"
    }
    set side [expr {"-early" in $flags ? "early" : "late"}]
    set kind [expr {"-cell_delay" in $flags ? "cell" : "net"}]
    lassign $values factor objects
    if {[llength $values] == 1} {
      dict set factors $kind $side $factor
      continue
    }
    foreach object $objects {
      if {$kind ne "cell" || [sta::object_type $object] ne "LibertyCell"} {
        utl::error FLW 979 "set_timing_derate $call names objects other than library cells"
      }
      dict set factors lib_cell [$object name] $side $factor
    }
  }
  return $factors
}

# A copy of an SDF with the derates applied, min to early and max to late,
# and without its timing checks
proc derate_sdf {in out factors} {
  set source [open $in r]
  set sink [open $out w]
  set depth 0
  set cell_factors [dict get $factors cell]
  while {[gets $source line] >= 0} {
    if {$depth > 0 || [regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
      set cell_factors [dict get $factors cell]
      if {[dict exists $factors lib_cell $cell]} {
        set cell_factors [dict merge $cell_factors [dict get $factors lib_cell $cell]]
      }
    } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
      set scale [expr {$kind eq "IOPATH" ? $cell_factors : [dict get $factors net]}]
      set pieces {}
      set start 0
      foreach {whole min typ max} [regexp -all -inline -indices {\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)} $line] {
        lappend pieces [string range $line $start [expr {[lindex $whole 0] - 1}]]
        set early [expr {[string range $line {*}$min] * [dict get $scale early]}]
        set late [expr {[string range $line {*}$max] * [dict get $scale late]}]
        lappend pieces [format "(%.4f::%.4f)" $early $late]
        set start [expr {[lindex $whole 1] + 1}]
      }
      lappend pieces [string range $line $start end]
      set line [join $pieces ""]
    }
    puts $sink $line
  }
  close $source
  close $sink
}

proc worst_slacks {} {
  return "setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

set corner_tags [dict create SS WC TT TC FF BC]

if {[dict exists $corner_tags $view]} {
  set tag [dict get $corner_tags $view]
  read_corner_libs $tag
  read_db $::env(FINAL_ODB)
  # The final SPEF's reduced nets keep the load that was set when it was
  # read, and the annotated delays below would then carry the SDC's output
  # load on top of the model's load tables. set_load is left out for that.
  set skipped [source_mode_sdc $::env(FUNC_SDC) {set_driving_cell set_load}]
  dict for {command count} $skipped {
    if {$count == 0} {
      utl::error FLW 970 "The functional SDC has no $command to leave out"
    }
  }
  if {[llength $::timing_derates] == 0} {
    utl::error FLW 980 "The functional SDC sets no timing derate"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(FINAL_SPEF)
  set derated [worst_slacks]

  # OCV as annotated delays
  # write_timing_model sets the SDC's derates aside while it times the arcs.
  # The delays are therefore written to an SDF, derated there and read back
  # with the derates removed. Timing checks stay out of the SDF, because the
  # reader would give every hold check its late value.
  set factors [derate_factors]
  file mkdir $::env(OBJECTS_DIR)
  set sdf $::env(OBJECTS_DIR)/views_$view
  write_sdf -digits 4 -no_timestamp $sdf.sdf
  derate_sdf $sdf.sdf ${sdf}_derated.sdf $factors
  unset_timing_derate
  # The read_sdf command rejects -cond_use min_max in its own argument
  # check, so the reader is called directly. With min_max, every arc
  # between two pins takes the worst of its conditional values, as the
  # derated timing does.
  sta::read_sdf_file ${sdf}_derated.sdf "" [sta::cmd_scene] 0 0 min_max
  file delete $sdf.sdf ${sdf}_derated.sdf
  set annotated [worst_slacks]

  set file $out/wishram_$view.lib
  write_timing_model -library_name wishram_$view -cell_name wishram $file
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 971 "No timing model written at $view"
  }
  puts [exec python3 [file join $here liberty_supply.py] $file {*}$::env(${tag}_NLDM_LIB_FILES)]
  utl::info FLW 972 "Wrote $file at $view with derates $factors ($derated with the SDC's derates, $annotated with the annotated delays)"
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
  source_mode_sdc $::env([string toupper $view]_SDC) {}
  set file $out/wishram_$view.sdc
  write_sdc -no_timestamp $file
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 976 "No $file written"
  }
  utl::info FLW 977 "Wrote $file"
} else {
  utl::error FLW 975 "Unknown view $view"
}

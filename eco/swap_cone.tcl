# Threshold swaps on the cone of the failing paths, within a budget.
# swap_cone DB BUDGET ?BATCH? ?MARGIN?: while setup slack is below MARGIN
# (seconds, 0 by default) and fewer than BUDGET cells have
# been swapped, takes the failing endpoints' worst paths, counts for each
# cell that is not SLVT (and has an SLVT twin of the same footprint) the
# failing paths through it, weighted by their slack, and swaps the cells
# with the highest count, a few at a time. Returns the swapped cells'
# names. Sourced by eco/eco_fix.tcl.
proc swap_cone {db budget {batch 8} {margin 0}} {
  set swapped {}
  while {[llength $swapped] < $budget && [sta::worst_slack_cmd max] < $margin} {
    set score [dict create]
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
    foreach path_end $paths {
      set weight [expr {$margin - [get_property $path_end slack]}]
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
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
          continue
        }
        dict incr score [$inst getName] [expr {int($weight * 1e12) + 1}]
      }
    }
    if {[dict size $score] == 0} {
      break
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $score]
    set taken 0
    foreach {name weight} $ranked {
      if {$taken >= $batch || [llength $swapped] >= $budget} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster
      set master [$db findMaster $faster]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      lappend swapped $name
      incr taken
    }
    if {$taken == 0} {
      break
    }
    utl::info FLW 1030 [format "%d swaps, setup %.1f ps, %d failing endpoints before this batch" \
      [llength $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $paths]]
  }
  return $swapped
}

# undo_swaps DB SWAPPED ORIGINAL: swaps back, latest first, each cell whose
# return to its original master (dict ORIGINAL) leaves the worst and the
# total negative setup slack no worse and hold at 0 or more; returns the
# cells still swapped.
proc undo_swaps {db swapped original} {
  set kept {}
  foreach name [lreverse $swapped] {
    set inst [[ord::get_db_block] findInst $name]
    set fast [$inst getMaster]
    set setup [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    $inst swapMaster [$db findMaster [dict get $original $name]]
    if {[sta::worst_slack_cmd max] < $setup - 1e-14 || [sta::total_negative_slack_cmd max] < $total - 1e-14 ||
        [sta::worst_slack_cmd min] < 0} {
      $inst swapMaster $fast
      lappend kept $name
    }
  }
  return [lreverse $kept]
}

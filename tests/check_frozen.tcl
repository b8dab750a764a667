# Macros and power grid of an ECO database against its start (START, FINAL)

proc macros {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort $rows]
}

proc grid {block} {
  set rows {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape "layer [[$box getTechLayer] getName]"
        }
        lappend rows [list [$net getName] $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $rows]
}

proc compare {what start final} {
  set count [llength $start]
  if {$count == 0} {
    puts "FAIL: $what: none in the start database"
    return 1
  }
  set missing 0
  set index [dict create]
  foreach row $final {
    dict set index $row 1
  }
  foreach row $start {
    if {![dict exists $index $row]} {
      if {$missing < 5} {
        puts "FAIL: $what: changed or missing: $row"
      }
      incr missing
    }
  }
  set extra [expr {[llength $final] - ($count - $missing)}]
  if {$missing > 0 || $extra != 0} {
    puts "FAIL: $what: $missing of $count changed or missing, $extra added"
    return 1
  }
  puts "PASS: $what: $count unchanged"
  return 0
}

set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
set final [odb::dbDatabase_create]
odb::read_db $final $::env(FINAL)
set start_block [[$start getChip] getBlock]
set final_block [[$final getChip] getBlock]

set failed 0
incr failed [compare macros [macros $start_block] [macros $final_block]]
incr failed [compare "power grid shapes" [grid $start_block] [grid $final_block]]
exit [expr {$failed > 0}]

# Macros, power grid and clock wires of an ECO database against its start (START, FINAL)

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

# A net is a clock net if CTS typed it CLOCK or if it reaches a clock pin back
# through single-input cells and clock gates, so that a net which lost its type
# in some later step is still held.
proc clock_nets {block} {
  set nets [dict create]
  set todo {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend todo $net
        break
      }
    }
  }

  # Walk back from the clock pins
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set nets [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs {}
      set clocks {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend clocks $iterm
          }
        }
      }
      if {[llength $inputs] == 1} {
        lappend todo [[lindex $inputs 0] getNet]
      } elseif {[llength $clocks] == 1} {
        lappend todo [[lindex $clocks 0] getNet]
      }
    }
  }
  return [lsort [dict keys $nets]]
}

proc shape_name {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return "via [$via getName]"
  }
  return "layer [[$shape getTechLayer] getName]"
}

proc wire_rows {net} {
  set name [$net getName]
  set rows {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Segments and vias
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        lappend rows [list $name [shape_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }

    # Patches
    # The path iterator skips RECT patches and Tcl cannot call the decoder's
    # getRect, so we read the four offsets from the raw wire data (opcode 14
    # and the three operands after it).
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patches {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lappend patches [list [[$decoder getLayer] getName] $x $y]
      }
    }
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
    }
    if {[llength $offsets] != [llength $patches]} {
      puts "FAIL: clock wires: net $name has [llength $patches] patches but [llength $offsets] in its raw data"
      exit 1
    }
    foreach patch $patches offset $offsets {
      lassign $patch layer x y
      lassign $offset dx1 dy1 dx2 dy2
      lappend rows [list $name "layer $layer" [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend rows [list $name [box_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rows
}

proc box_name {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return "via [$via getName]"
  }
  return "layer [[$box getTechLayer] getName]"
}

proc compare_clocks {start_block final_block} {
  set nets [clock_nets $start_block]
  if {[llength $nets] == 0} {
    puts "FAIL: clock wires: no clock nets in the start database"
    return 1
  }

  # Rows of both databases, counted
  set start [dict create]
  set final [dict create]
  set absent {}
  foreach name $nets {
    foreach row [wire_rows [$start_block findNet $name]] {
      dict incr start $row
    }
    set net [$final_block findNet $name]
    if {$net eq "NULL"} {
      lappend absent $name
      continue
    }
    foreach row [wire_rows $net] {
      dict incr final $row
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $start]]
  if {$count == 0} {
    puts "FAIL: clock wires: no wires on [llength $nets] clock nets in the start database"
    return 1
  }

  set missing {}
  dict for {row times} $start {
    set left [expr {$times - ([dict exists $final $row] ? [dict get $final $row] : 0)}]
    for {} {$left > 0} {incr left -1} {
      lappend missing $row
    }
  }
  set added {}
  dict for {row times} $final {
    set left [expr {$times - ([dict exists $start $row] ? [dict get $start $row] : 0)}]
    for {} {$left > 0} {incr left -1} {
      lappend added $row
    }
  }
  if {[llength $absent] == 0 && [llength $missing] == 0 && [llength $added] == 0} {
    puts "PASS: clock wires: $count shapes on [llength $nets] nets unchanged"
    return 0
  }
  foreach name [lrange $absent 0 4] {
    puts "FAIL: clock wires: net missing: $name"
  }
  foreach row [lrange [lsort $missing] 0 4] {
    puts "FAIL: clock wires: changed or missing: $row"
  }
  foreach row [lrange [lsort $added] 0 4] {
    puts "FAIL: clock wires: added: $row"
  }
  set changed [dict create]
  foreach row [concat $missing $added] {
    dict set changed [lindex $row 0] 1
  }
  puts "FAIL: clock wires: [llength $missing] of $count shapes changed or missing and\
    [llength $added] added on [dict size $changed] of [llength $nets] nets,\
    [llength $absent] nets missing"
  return 1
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
incr failed [compare_clocks $start_block $final_block]
exit [expr {$failed > 0}]

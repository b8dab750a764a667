# Clock nets held as special nets while an ECO routes
#
# The detailed router moves unchanged wires near the nets that it routes,
# clock trunks too, and neither a FIXED wire type nor dont_touch stops it.
# It never moves a special net's wires, so each clock net gets its routed
# shapes as special wires and its own wire is detached. release_clocks puts
# the detached wires back exactly as they were.

# Clock nets: typed CLOCK, or on a clock pin, or feeding one through a
# single-input cell (the tree's buffers and inverters)
proc clock_nets {block} {
  set nets [dict create]
  set todo {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend todo $net
        break
      }
    }
  }
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1} {
        set upstream [[lindex $inputs 0] getNet]
        if {![dict exists $nets [$upstream getName]]} {
          lappend todo $upstream
        }
      }
    }
  }
  return [dict values $nets]
}

# Shapes of a routed wire: segments and vias from the path iterator, and
# RECT patches, whose offsets Tcl can read only from the raw wire data
# (opcode 14 and the three operands after it)
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend patches [list [$decoder getLayer] $x $y]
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
    utl::error FLW 1070 "A clock wire has [llength $patches] patches but [llength $offsets] in its raw data"
  }
  foreach patch $patches offset $offsets {
    lassign $patch layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend shapes [list rect $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
  }
  return $shapes
}

proc hold_clocks {block} {
  set ::held_clocks {}
  set count 0
  foreach net [clock_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      }
      incr count
    }
    $wire detach
    $net setSpecial
    # A guide left on a special net stops the global router's check of
    # routed nets, so the held net loses its guides (it keeps its wires)
    $net clearGuides
    lappend ::held_clocks [list $net $wire]
  }
  utl::info FLW 1071 "[llength $::held_clocks] clock nets held as special nets with $count shapes"
}

proc release_clocks {} {
  foreach held $::held_clocks {
    lassign $held net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  utl::info FLW 1072 "[llength $::held_clocks] clock nets released with their own wires"
}

source [file join [file dirname [info script]] .. flow pin_access.tcl]

# Damaged copy of a database (IN, OUT, DAMAGE): macro moves bank 3 by 1 um,
# strap cuts the first VDD stripe on M5, clock moves one clock wire by a track

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(DAMAGE) {
  macro {
    set done 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "*bank*3*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dbu}] $y
        puts "moved [$inst getName] by 1 um"
        incr done
      }
    }
  }
  strap {
    set done 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {!$done && ![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          puts "cut VDD on M5 at [$box xMin] [$box yMin]"
          odb::dbSBox_destroy $box
          set done 1
        }
      }
    }
  }
  clock {
    # The encoder rewrites a whole wire, so we decode the first clock net that
    # it can copy and write it back with one straight segment moved a track.
    # Patch offsets come from the raw wire data since Tcl cannot call getRect.
    set done 0
    set names {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
      }
    }
    set decoder [odb::dbWireDecoder]
    foreach name [lsort $names] {
      set wire [[$block findNet $name] getWire]

      # Decode
      set steps {}
      set copyable 1
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
          set rule ""
          if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [$decoder getRule]
          }
          lappend steps [list path [$decoder getLayer] [$decoder getWireType] $rule]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
          lappend steps [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
          lappend steps [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          lappend steps [list tech_via [$decoder getTechVia]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          lappend steps [list via [$decoder getVia]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
          lappend steps [list rect]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
          lappend steps [list iterm [$decoder getITerm]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
          lappend steps [list bterm [$decoder getBTerm]]
        } else {
          set copyable 0
        }
      }
      set offsets {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
          lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
      }
      if {!$copyable || [llength $offsets] != [llength [lsearch -all $steps rect]]} {
        continue
      }

      # Straight two-point path
      set target -1
      for {set index 0} {$index + 2 < [llength $steps]} {incr index} {
        lassign [lrange $steps $index [expr {$index + 3}]] path from to next
        if {[lindex $path 0] eq "path" && [lindex $from 0] eq "point" && [lindex $to 0] eq "point"
            && [llength $from] == 3 && [llength $to] == 3
            && ($next eq "" || [lindex $next 0] eq "path")
            && ([lindex $from 1] == [lindex $to 1] || [lindex $from 2] == [lindex $to 2])} {
          set target $index
          break
        }
      }
      if {$target < 0} {
        continue
      }

      # One track across
      set layer [lindex $steps $target 1]
      set grid [$block findTrackGrid $layer]
      set from [expr {$target + 1}]
      set to [expr {$target + 2}]
      if {[lindex $steps $from 2] == [lindex $steps $to 2]} {
        set axis 2
        set tracks [$grid getGridY]
      } else {
        set axis 1
        set tracks [$grid getGridX]
      }
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      set old [lrange [lindex $steps $from] 1 2]
      foreach index [list $from $to] {
        lset steps $index $axis [expr {[lindex $steps $index $axis] + $pitch}]
      }

      # Encode
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      foreach step $steps {
        set kind [lindex $step 0]
        if {$kind eq "path"} {
          lassign $step kind path_layer type rule
          if {$rule eq ""} {
            $encoder newPath $path_layer $type
          } else {
            $encoder newPath $path_layer $type $rule
          }
        } elseif {$kind eq "point"} {
          $encoder addPoint {*}[lrange $step 1 end]
        } elseif {$kind eq "tech_via"} {
          $encoder addTechVia [lindex $step 1]
        } elseif {$kind eq "via"} {
          $encoder addVia [lindex $step 1]
        } elseif {$kind eq "rect"} {
          set offsets [lassign $offsets offset]
          $encoder addRect {*}$offset
        } elseif {$kind eq "iterm"} {
          $encoder addITerm [lindex $step 1]
        } else {
          $encoder addBTerm [lindex $step 1]
        }
      }
      $encoder end
      puts "moved the [$layer getName] segment of $name at $old by $pitch"
      set done 1
      break
    }
  }
}
if {$done != 1} {
  error "damage $::env(DAMAGE) found nothing to change"
}
write_db $::env(OUT)

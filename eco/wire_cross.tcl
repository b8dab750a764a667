# wire_crosses NET BOXES MAX_LEVEL: whether the routed wire of NET has a
# segment or a via on a routing level up to MAX_LEVEL (or a via whose lower
# layer is at most that level) that overlaps one of BOXES (lists of x0 y0 x1
# y1 in database units). Sourced by eco/eco_patch.tcl.
proc wire_crosses {net boxes max_level} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set previous {}
  set hit 0
  set halo 40
  while {!$hit} {
    set op [$decoder next]
    # 0 path, 1 junction, 2 short, 3 virtual wire: a new path on a layer
    if {$op <= 3} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      if {$previous ne "" && $level <= $max_level} {
        lassign $previous px py
        set x0 [expr {min($x, $px) - $halo}]
        set x1 [expr {max($x, $px) + $halo}]
        set y0 [expr {min($y, $py) - $halo}]
        set y1 [expr {max($y, $py) + $halo}]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set hit 1
            break
          }
        }
      }
      set previous [list $x $y]
    } elseif {$op == 6 || $op == 7} {
      if {$op == 7} {
        set via [$decoder getTechVia]
      } else {
        set via [[$decoder getVia] getTechVia]
      }
      if {$via ne "NULL" && $via ne ""} {
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if {$previous ne "" && $bottom <= $max_level} {
          lassign $previous x y
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 - $halo && $x < $bx1 + $halo && $y > $by0 - $halo && $y < $by1 + $halo} {
              set hit 1
              break
            }
          }
        }
        set level [expr {$level == $bottom ? $top : $bottom}]
      }
    } elseif {$op == 12} {
      break
    }
  }
  return $hit
}

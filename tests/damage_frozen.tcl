# Damaged copy of a database (IN, OUT, DAMAGE): macro moves bank 3 by 1 um,
# strap cuts the first VDD stripe on M5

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
}
if {$done != 1} {
  error "damage $::env(DAMAGE) found nothing to change"
}
write_db $::env(OUT)

# Damaged copies of a placed database (IN, OUT, DAMAGE)
# layout: bank 0 rotated, enq_valid moved south
# macro: bank 1 moved onto bank 0
# supply: bank 0's VDD vias to the grid removed

read_db $::env(IN)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}

switch $::env(DAMAGE) {
  layout {
    set inst [dict get $banks 0]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName]"

    set die [$block getDieArea]
    set pin [lindex [[$block findBTerm enq_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {([$die xMin] + [$die xMax]) / 2 + 1000}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
    puts "moved enq_valid to the south edge"
  }
  macro {
    set inst [dict get $banks 1]
    set target [[dict get $banks 0] getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$target xMin] + 1000}] [$target yMin]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] onto bank 0"
  }
  supply {
    set inst [dict get $banks 0]
    set box [$inst getBBox]
    set removed 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    puts "removed $removed VDD vias over [$inst getName]"
  }
}

write_db $::env(OUT)

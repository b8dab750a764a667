# Damaged copy of a placed database (IN, OUT): bank 0 rotated, enq_valid moved south

read_db $::env(IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {^\D*0\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName]"
    break
  }
}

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

write_db $::env(OUT)

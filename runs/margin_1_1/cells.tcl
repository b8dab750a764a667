# Instances of a database (name, master, location and size in um, orientation, status, dont_touch) as TSV

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set handle [open $::env(CELLS_OUT) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $handle [join [list [$inst getName] [$master getName] \
    [format %.3f [expr {double($x) / $unit}]] [format %.3f [expr {double($y) / $unit}]] \
    [format %.3f [expr {double([$master getWidth]) / $unit}]] [format %.3f [expr {double([$master getHeight]) / $unit}]] \
    [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
}
close $handle
puts "cells: [llength [$block getInsts]] instances written to $::env(CELLS_OUT)"

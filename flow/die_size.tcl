# Die outline from a synthesized database (ODB in the environment)

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops count at their scan twin's area, since every one is replaced on the
# floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 50% utilization in a 4:1 die with a margin of four rows. The core height
# is a whole number of rows, so the core width is a whole number of sites.
set utilization 0.50
set margin 1.08
set row 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(10 * $margin + sqrt(100 * $margin ** 2 - 16 * (4 * $margin ** 2 - $core_area))) / 8}]
set rows [expr {round(($die_height - 2 * $margin) / $row)}]
set die_height [expr {$rows * $row + 2 * $margin}]
set die_width [expr {4 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

puts [format "cells %.1f um2, macros %.1f um2, %d instances" $cell_area $macro_area [llength [$block getInsts]]]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

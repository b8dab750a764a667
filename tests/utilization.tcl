# Utilization of a database: standard cells and macros over the core area
# (ODB, optional TARGET and TOLERANCE in percent, or FIGURE_ONLY=1)

read_db $::env(ODB)
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 50}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 1}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, fillers and decaps are not cells of the design
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set spare_share [expr {100 * $spare_area / $core_area}]

# A placed or routed database gets its figure only, spares counted in it
if {[info exists ::env(FIGURE_ONLY)] && $::env(FIGURE_ONLY)} {
  puts [format "utilization %.2f%% in %s: cells %.1f um2 with %d spares of %.1f um2 (%.2f%% of the core), macros %.1f um2, core %.1f um2" \
    $utilization [file tail $::env(ODB)] $cell_area $spares $spare_area $spare_share $macro_area $core_area]
  exit 0
}
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s: utilization %.2f%% (%s +/- %s%%) in %s: cells %.1f um2, macros %.1f um2, core %.1f um2" \
  $verdict $utilization $target $tolerance [file tail $::env(ODB)] $cell_area $macro_area $core_area]
exit [expr {$verdict ne "PASS"}]

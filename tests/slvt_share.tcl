# SLVT share of the standard cells in a database (ODB, optional LIMIT in percent)

read_db $::env(ODB)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 28}]

# Taps, fillers and decaps are left out, as are macros
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: SLVT %d of %d standard cells, %.2f%% (limit %s%%) in %s" \
  $verdict $slvt $cells $share $limit [file tail $::env(ODB)]]
exit [expr {$verdict ne "PASS"}]

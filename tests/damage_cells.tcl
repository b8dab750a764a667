# Damaged copy of a database (IN, OUT): every standard cell on SLVT, one in ten removed

read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  # Spare gates and their tie nets are dont_touch, which odb's destroy and
  # swap refuse
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  if {[incr index] % 10 == 0} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells moved to SLVT, $removed removed"

write_db $::env(OUT)

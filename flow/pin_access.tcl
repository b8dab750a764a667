# Pin access made afresh for every instance
#
# A routed database keeps the detailed router's pin access: an index on
# each placed instance and the access points of each master pin. The
# spares and hook gates placed after the original route sit beside
# instances with stored access, and once the clock nets are special the
# router's write-back of access points meets pins whose stored entries it
# did not compute: it stops with DRT-0300 (preferred access point not
# found) or crashes in dbITerm::setAccessPoint. Clearing the stored access
# of every instance and master pin puts the database in the state that a
# DEF gives, and the router then computes the access of every pin itself.
proc reset_pin_access {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set slots 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} {
          $mpin clearPinAccess $index
          incr slots
        }
      }
    }
  }
  set points [$block getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 1073 "Pin access cleared: [llength [$block getInsts]] instances, [dict size $masters] masters, $slots pin access slots, [llength $points] access points"
}

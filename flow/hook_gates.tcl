# Hook gates behind the enqueue and free request flops

# Each gate is an OR2 with its second input tied low, so it passes the
# request unchanged and the base is timed and repaired with it in place.
# The walk-urgency change then ties that input to the bank's urgent term
# in metal only. With the gate added only by the change, the paths from
# enqueue's request flops missed setup by 33.3 ps (run record eco_03).
set block [ord::get_db_block]
set db [ord::get_db]
set hook_master [$db findMaster OR2x2_ASAP7_75t_SL]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_SL]

set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set registers [string map {"\\" ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

set hooks 0
foreach unit {u_enq u_free} {
  for {set k 0} {$k < 8} {incr k} {
    set name "$unit.bank_request\[$k\]"
    if {![dict exists $registers $name]} {
      utl::error FLW 1090 "No register $name for a hook gate"
    }
    set flop [dict get $registers $name]
    set request [[$flop findITerm QN] getNet]
    set prefix hook_[string map {u_ {}} $unit]_request_$k

    set hook [odb::dbInst_create $block $hook_master $prefix]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set gated [odb::dbNet_create $block ${prefix}_n]
    foreach inst [list $hook $tie] {
      $inst setLocation {*}[$flop getLocation]
      $inst setPlacementStatus PLACED
    }

    # Loads move to the gate; scan chains are not stitched yet
    foreach iterm [$request getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    [$tie findITerm L] connect $low
    [$hook findITerm A] connect $request
    [$hook findITerm B] connect $low
    [$hook findITerm Y] connect $gated
    incr hooks
  }
}

# The tie nets are dont_touch, so that repair leaves the second inputs
# tied. The gates are not: with a dont_touch gate on the request, hold
# repair failed to buffer the flop's scan output (RSZ-3009). Repair may
# size them or swap their inputs, and the change finds the tied input.
global_connect
foreach net [$block getNets] {
  if {[string match hook_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1091 "$hooks hook gates behind the enqueue and free request flops"

# Routing beside held clock nets on a routed database
#
# Reads a routed database (ODB), reconnects the load of a few two-pin
# signal nets inside an incremental global route so that they are routed
# again, destroys their wires, holds the clock nets as special nets as the
# metal-only ECO does (eco/hold_clocks.tcl), and runs the detailed router.
# With RESET_PIN_ACCESS=1 the stored pin access is cleared first, as the
# ECO does. Prints PASS when the router writes back a routed database with
# no violation and the clock wires come back unchanged, and FAIL otherwise.
# A router stop or crash fails the run by its exit status.

source [file join [file dirname [info script]] .. eco hold_clocks.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

set clocks [clock_nets $block]
set before [dict create]
foreach net $clocks {
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [wire_shapes [$net getWire]]
  }
}
if {[dict size $before] == 0} {
  puts "FAIL: the database has no routed clock net"
  exit 1
}

global_route -start_incremental
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
      [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 ||
      [dict exists $before [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      lappend changed $net
    }
  }
  if {[llength $changed] >= 5} {
    break
  }
}
if {[llength $changed] != 5} {
  puts "FAIL: found [llength $changed] two-pin signal nets, not 5"
  exit 1
}
foreach net $changed {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
foreach net [$block getNets] {
  if {[lsearch -exact $changed $net] < 0} {
    $net clearGuides
  }
}

hold_clocks $block
if {[info exists ::env(RESET_PIN_ACCESS)] && $::env(RESET_PIN_ACCESS) == 1} {
  reset_pin_access $block
}
set drc $::env(OUT_DIR)/held_clock_route_drc.rpt
file delete $drc
detailed_route -droute_end_iter 10 -output_drc $drc -verbose 0
release_clocks

set fails 0
if {![design_is_routed]} {
  puts "FAIL: nets left unrouted"
  incr fails
}
set markers 0
if {[file exists $drc]} {
  set stream [open $drc]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$markers > 0} {
  puts "FAIL: $markers routing violations"
  incr fails
}
set moved 0
dict for {name shapes} $before {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [lsort [wire_shapes [$net getWire]]] ne [lsort $shapes]} {
    incr moved
  }
}
if {$moved > 0} {
  puts "FAIL: $moved of [dict size $before] clock nets changed their wires"
  incr fails
}
if {$fails == 0} {
  puts "PASS: [llength $changed] nets routed again beside [dict size $before] held clock nets, clock wires unchanged"
  exit 0
}
exit 1

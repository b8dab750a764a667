# URGENT_EN on the routed ECO revision, metal-only
# Reads the walk-urgency change's routed database (5_4_eco_patch.odb), takes
# free spares for the CTRL bit 2 register, its write, reset and read-back
# terms, one gate at each bank's urgent register input and the repeaters
# between them, and routes only the changed nets with the clock nets held.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_patch.odb 6_0_base.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks 8
set vt $::env(ECO_PATCH_VT)

# Registers by RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set registers [string map {"\\" ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1200 "No register $name in the ECO database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1201 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1202 "Net [$net getName] has no driver"
}

# A gate of the expected kind drives a net: returns the gate
proc expect_driver {net pattern what} {
  set inst [[driver_of $net] getInst]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 1203 "$what: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

# Free spares: every data input on a tie net, and no load on the outputs
# but a scan input. A spare flop whose scan output passes a hold buffer is
# passed over, which costs the URGENT_EN register a few um at most.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && ![tied $iterm]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SI"} {
          return 0
        }
      }
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [is_free $inst]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
utl::info FLW 1204 "[llength [concat {*}[dict values $spares]]] free spares before the change"

# The free spare of a master nearest to a point; skip holds instances
# already rejected
set taken {}
proc nearest_spare {master point {skip {}}} {
  set best ""
  foreach inst [expr {[dict exists $::spares $master] ? [dict get $::spares $master] : {}}] {
    if {$inst in $::taken || $inst in $skip} {
      continue
    }
    set d [distance [location $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc take {master point role} {
  set inst [nearest_spare ${master}_ASAP7_75t_$::vt $point]
  if {$inst eq ""} {
    utl::error FLW 1205 "No free spare $master for $role"
  }
  lappend ::taken $inst
  $inst setDoNotTouch 0
  utl::info FLW 1206 "$role: [$inst getName] [[$inst getMaster] getName] at ([um [lindex [location $inst] 0]], [um [lindex [location $inst] 1]]), [um [distance [location $inst] $point]] um from its point"
  return $inst
}

# A spare's pin leaves its tie net (or its old net) for another net
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc output_net {inst name} {
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  touch $net
  return $net
}

# One spare gate: pins maps input pins to nets, and the output gets a new net
proc gate {master point role pins name} {
  set inst [take $master $point $role]
  foreach {pin net} $pins {
    wire_pin $inst $pin $net
  }
  return [output_net $inst $name]
}

# Clock root of a clock pin, through the tree's buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [[driver_of $net] getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 1207 "Clock of [[$iterm getInst] getName] has no root within 64 stages"
}

global_route -start_incremental

# Write, reset and data terms of CTRL in the base netlist. The ctrl[0]
# register takes NAND2(reset_n, AO21(ctrl_n, hold, load)), where hold is
# high unless CTRL is written.
set ctrl0 [register u_reg_file.ctrl\[0\]]
set ctrl0_n [pin_net $ctrl0 QN]
set ctrl_gate [expect_driver [pin_net $ctrl0 D] NAND2* "ctrl\[0\] next value"]
set reset_n ""
set ctrl_term ""
foreach pin {A B} {
  set net [pin_net $ctrl_gate $pin]
  if {[string match AO21* [[[[driver_of $net] getInst] getMaster] getName]]} {
    set ctrl_term [[driver_of $net] getInst]
  } else {
    set reset_n $net
  }
}
if {$ctrl_term eq "" || $reset_n eq ""} {
  utl::error FLW 1208 "ctrl\[0\] next value is not NAND2(reset_n, AO21)"
}
if {[pin_net $ctrl_term A1] ne $ctrl0_n} {
  utl::error FLW 1209 "The AO21 of ctrl\[0\] does not hold the register on A1"
}
set hold [pin_net $ctrl_term A2]
set reset_driver [[driver_of $reset_n] getInst]
utl::info FLW 1210 "CTRL write: hold [$hold getName], reset_n [$reset_n getName] from [$reset_driver getName]"

# Read path of bit 2: ack_rdata[2] takes AOI21(valid_n, ack_n, data_n) and
# holds while no access is valid. The hold term's OR3 has the two address
# terms of CTRL beside the access term.
set ack2 [register u_reg_bridge.ack_rdata\[2\]]
set read_next [pin_net $ack2 D]
set read_gate [expect_driver $read_next AOI21* "ack_rdata\[2\] next value"]
if {[pin_net $read_gate A2] ne [pin_net $ack2 QN]} {
  utl::error FLW 1211 "The AOI21 of ack_rdata\[2\] does not hold the register on A2"
}
set valid_n [pin_net $read_gate A1]
set hold_gate [expect_driver $hold OR3* "CTRL hold term"]
set write_n [pin_net [register u_reg_bridge.acc_write] QN]
set address_terms {}
foreach pin {A B C} {
  set net [pin_net $hold_gate $pin]
  set cone [list $net]
  set from_write 0
  for {set step 0} {$step < 3 && !$from_write} {incr step} {
    set next {}
    foreach node $cone {
      if {$node eq $write_n} {
        set from_write 1
      }
      set inst [[driver_of $node] getInst]
      if {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set cone $next
  }
  if {!$from_write} {
    lappend address_terms $net
  }
}
if {[llength $address_terms] != 2} {
  utl::error FLW 1212 "The CTRL hold term has [llength $address_terms] address terms, not 2"
}
utl::info FLW 1213 "CTRL read: address terms [join [lmap net $address_terms {$net getName}] {, }], valid_n [$valid_n getName]"

# URGENT_EN register, on the core clock beside ctrl[0]
set ctrl_point [location $ctrl0]
set ctrl_root [clock_root [$ctrl0 findITerm CLK]]
set skip {}
while 1 {
  set flop [nearest_spare SDFHx2_ASAP7_75t_$vt $ctrl_point $skip]
  if {$flop eq ""} {
    utl::error FLW 1214 "No free SDFHx2 on the clock of ctrl\[0\] ($ctrl_root)"
  }
  if {[clock_root [$flop findITerm CLK]] eq $ctrl_root} {
    break
  }
  lappend skip $flop
}
lappend taken $flop
$flop setDoNotTouch 0
utl::info FLW 1206 "URGENT_EN register: [$flop getName] at ([um [lindex [location $flop] 0]], [um [lindex [location $flop] 1]]), [um [distance [location $flop] $ctrl_point]] um from ctrl\[0\], clock from $ctrl_root"
set enable_n [pin_net $flop QN]
$enable_n setDoNotTouch 0
touch $enable_n
set flop_point [location $flop]
set wdata_n [pin_net [register u_reg_bridge.acc_wdata\[2\]] QN]

# next = hold ? urgent_en : wdata[2], cleared by the core reset
set write [gate INVx4 $flop_point "URGENT_EN write" [list A $hold] eco_urgent_write]
set next [gate OAI22x1 $flop_point "URGENT_EN next" \
  [list A1 $write A2 $enable_n B1 $hold B2 $wdata_n] eco_urgent_next]
set next_n [gate NAND2x2 $flop_point "URGENT_EN reset" [list A $reset_n B $next] eco_urgent_next_n]
set d [gate INVx4 $flop_point "URGENT_EN D" [list A $next_n] eco_urgent_d]
wire_pin $flop D $d

# Read-back: ack_rdata[2] also rises for a valid read of CTRL with the bit set
set ack_point [location $ack2]
set select [gate NOR2x2 $ack_point "CTRL read select" [list A [lindex $address_terms 0] B [lindex $address_terms 1]] eco_urgent_select]
set enabled [gate NOR2x2 $ack_point "URGENT_EN read" [list A $enable_n B $valid_n] eco_urgent_read]
set read_n [gate NAND2x2 $ack_point "URGENT_EN read term" [list A $select B $enabled] eco_urgent_read_n]
set old_n [gate INVx4 $ack_point "ack_rdata\[2\] old term" [list A $read_next] eco_urgent_ack_old_n]
set ack_d [gate NAND2x2 $ack_point "ack_rdata\[2\] D" [list A $old_n B $read_n] eco_urgent_ack_d]
wire_pin $ack2 D $ack_d

# Each bank's urgent register, found from the hook gate that its term
# drives, and the gate that holds it clear while URGENT_EN is 0
set bank_flops {}
for {set k 0} {$k < $banks} {incr k} {
  set hook [$block findInst hook_enq_request_$k]
  if {$hook eq "NULL"} {
    utl::error FLW 1215 "No hook gate hook_enq_request_$k"
  }
  set urgent_flop ""
  foreach pin [$hook getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set inst [[driver_of [$pin getNet]] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
      set urgent_flop $inst
    }
  }
  if {$urgent_flop eq ""} {
    utl::error FLW 1216 "hook_enq_request_$k takes no urgent register"
  }
  lappend bank_flops $urgent_flop
}

# Repeaters from the register to the arbiters, one BUFx4f in a cluster
# every ECO_URGENT_STEP_UM along the way
set x 0
set y 0
foreach urgent_flop $bank_flops {
  lassign [location $urgent_flop] fx fy
  incr x $fx
  incr y $fy
}
set arbiters [list [expr {$x / $banks}] [expr {$y / $banks}]]
set step [expr {round($::env(ECO_URGENT_STEP_UM) * $dbu)}]
set stage $enable_n
set point $flop_point
set chain {}
while {[distance $point $arbiters] > $step} {
  set best ""
  foreach inst [dict get $spares BUFx4f_ASAP7_75t_$vt] {
    if {$inst in $taken} {
      continue
    }
    set here [location $inst]
    set reach [distance $here $point]
    set gain [expr {[distance $point $arbiters] - [distance $here $arbiters]}]
    if {$reach > $step || $gain <= 0} {
      continue
    }
    if {$best eq "" || $gain > $best_gain} {
      set best $inst
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    utl::error FLW 1217 "No free BUFx4f within [um $step] um on the way to the arbiters"
  }
  lappend taken $best
  $best setDoNotTouch 0
  wire_pin $best A $stage
  set stage [output_net $best eco_urgent_enable_n_[llength $chain]]
  utl::info FLW 1218 "Repeater [llength $chain]: [$best getName] at ([um [lindex [location $best] 0]], [um [lindex [location $best] 1]]), [um [distance [location $best] $point]] um from the stage before"
  lappend chain $best
  set point [location $best]
}
utl::info FLW 1219 "[llength $chain] repeaters, the last [um [distance $point $arbiters]] um from the arbiters' centre"

# Bank gates: urgent_n next value OR NOT URGENT_EN, on an OR2x2 of the
# field or an AO21x1 with both AND inputs on the term
set k 0
foreach urgent_flop $bank_flops {
  set term [pin_net $urgent_flop D]
  set here [location $urgent_flop]
  set or [nearest_spare OR2x2_ASAP7_75t_$vt $here]
  set ao [nearest_spare AO21x1_ASAP7_75t_$vt $here]
  if {$or ne "" && ($ao eq "" || [distance [location $or] $here] <= [distance [location $ao] $here])} {
    set gated [gate OR2x2 $here "Bank $k gate" [list A $term B $stage] eco_urgent_bank${k}_n]
  } else {
    set gated [gate AO21x1 $here "Bank $k gate" [list A1 $term A2 $term B $stage] eco_urgent_bank${k}_n]
  }
  wire_pin $urgent_flop D $gated
  incr k
}
utl::info FLW 1220 "URGENT_EN: [llength $taken] spares taken, [dict size $changed] nets changed"

check_placement -verbose

# Changed nets lose their wires and are routed again; the others keep
# their wires and lose their guides, so that the router leaves them
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    $net clearGuides
  }
}
set names [open $::env(RESULTS_DIR)/5_5_eco_urgent_nets.txt w]
puts $names [join [lsort [dict keys $changed]] \n]
close $names

set drt_args {}
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_5_eco_urgent_drc.rpt
source [file join [file dirname [info script]] hold_clocks.tcl]
hold_clocks $block
reset_pin_access $block
detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args
release_clocks
if {![design_is_routed]} {
  utl::error FLW 1221 "The URGENT_EN change left nets unrouted"
}
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_urgent_unclean.odb
  utl::error FLW 1222 "The URGENT_EN routing left $markers violations ($drc_report)"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_urgent_antennas.log]
if {$antennas > 0} {
  utl::error FLW 1223 "The URGENT_EN routing left $antennas antenna violations"
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_urgent.odb

# Walk-urgency ECO on the routed base block
# Reads the base's final database and the mapped patch logic (eco/patch.v
# through eco/map_patch.sh), adds each engine's denial count and urgent
# flag and each bank's urgent register, gates every request flop of the
# bank arbiters and enqueue's write flag, and routes only the changed nets.
# With ECO_METAL_ONLY=1 every cell of the patch is a spare of the base,
# rewired in metal, and the clock nets are held while the router works.
# Otherwise new cells are legalized beside their loads, and the new flops
# take the names that synthesis of the patched RTL gave them (ECO_NETLIST),
# so that equivalence pairs them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set metal_only [env_var_equals ECO_METAL_ONLY 1]
set dbu [$block getDbUnitsPerMicron]
set engines $::env(WALK_ENGINES)
set banks 8
if {$engines != 3} {
  utl::error FLW 1000 "The patch logic is written for three walk engines, not $engines"
}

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
    utl::error FLW 1001 "No register $name in the base database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1002 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Every net whose pins change is routed again
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

# Whether an input pin leads only to scan inputs, through buffers (the
# base puts hold buffers on scan paths): such a pin stays on the flop's own
# output, so that shifting never passes a patch gate
proc feeds_only_scan {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![feeds_only_scan $load]} {
      return 0
    }
  }
  return 1
}

# Loads that move to a gated copy: every input but a scan input or a
# buffer on a scan path
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [feeds_only_scan $iterm]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 1003 "Net [$net getName] drives a port"
  }
  return $loads
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Copies of a net through the base's non-inverting buffers (the net itself
# first), each with the box of its pins
proc buffered_copies {net} {
  set copies {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend copies $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        lappend todo $out
      }
    }
  }
  return $copies
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The copy of a buffered net that passes nearest to a point (the least
# distance from the point to the box of its pins, then the smallest box), so
# that a patch gate joins the net where it already runs. The reset of the
# walk engines' patch is taken so: its root, at the reset synchroniser, is
# 160 um from the engines, and a spare tied to it there loaded the root and
# missed the slew limit.
proc nearest_copy {net location} {
  lassign $location x y
  set best ""
  foreach copy [buffered_copies $net] {
    lassign [pin_box $copy] x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    set size [expr {$x1 - $x0 + $y1 - $y0}]
    if {$best eq "" || $distance < $best_distance ||
        ($distance == $best_distance && $size < $best_size)} {
      set best $copy
      set best_distance $distance
      set best_size $size
    }
  }
  return $best
}

# A flop output that a patch gate far away needs, taken behind the buffer
# that the base already hangs on it when there is one: the gate's wire then
# loads that buffer, not the flop. The enqueue request flops are SDFHx1 with
# 24 to 110 ps of setup slack in the base, and a 22 um wire from one of them
# to the enqueue field cost 57 ps on the paths to occ.
proc behind_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        return $out
      }
    }
  }
  return $net
}

# Mapped patch modules
set text [read [open $::env(ECO_PATCH_CELLS)]]
regsub -all {/\*[^*]*\*/} $text {} text
set modules [dict create]
foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
  if {![regexp {module\s+(\w+)\s*\([^;]*\);(.*)} $chunk all module body]} {
    utl::error FLW 1018 "Unreadable module in $::env(ECO_PATCH_CELLS)"
  }
  set cells {}
  foreach {cell master name pins} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(([^;]*)\);} $body] {
    set connections {}
    foreach {pin pin_name signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
      lappend connections $pin_name [string trim $signal]
    }
    lappend cells [list $master $name $connections]
  }
  set ports {}
  foreach {line width port} [regexp -all -inline {input\s+(\[\d+:\d+\]\s*)?(\w+);} $body] {
    lappend ports $port
  }
  dict set modules $module [dict create cells $cells inputs $ports]
}
foreach module {eco_bank_patch eco_request_gate eco_bank_next eco_enq_patch eco_engine_patch} {
  if {![dict exists $modules $module] || [llength [dict get $modules $module cells]] == 0} {
    utl::error FLW 1004 "No mapped cells for $module in $::env(ECO_PATCH_CELLS)"
  }
}

# Spares of the base by master. A metal-only change takes the free spare of
# the master nearest to the point where a new cell would go.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getITerms] ne ""} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set taken [dict create]
proc take_spare {master location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $::spares [$master getName]] ? [dict get $::spares [$master getName]] : {}}] {
    if {[dict exists $::taken [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1040 "No free spare [$master getName] left"
  }
  dict set ::taken [$best getName] $best_distance
  $best setDoNotTouch 0
  return $best
}

# The free spare of a master nearest to a point, without taking it, as
# {instance distance}, or an empty list; the instances in skip are passed
proc peek_spare {master_name location {skip {}}} {
  lassign $location x y
  set best {}
  foreach inst [expr {[dict exists $::spares $master_name] ? [dict get $::spares $master_name] : {}}] {
    if {[dict exists $::taken [$inst getName]] || [string match *_tie [$inst getName]] ||
        [lsearch -exact $skip $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# A spare stage on a net: its input leaves the tie net for the net, and its
# output drives a new net, which is returned
proc spare_stage {inst net name} {
  set input [$inst findITerm A]
  free_pin $input
  $input connect $net
  set output [$inst findITerm Y]
  free_pin $output
  set out [odb::dbNet_create $::block $name]
  $output connect $out
  touch $net
  touch $out
  lappend ::added $inst
  return $out
}

# A repeater from spares within ECO_REPEATER_REACH_UM (default 10 um) of a
# net's driver: a BUFx4f, or else two INVx4 in a row. Returns the repeated
# net, or the net itself when no spare is that near. The far gate then
# loads the repeater's short wire and input instead of the driver's net.
proc repeater {net name} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return $net
  }
  set box [$driver getBBox]
  set location [list [$box xMin] [$box yMin]]
  set reach_um 10
  if {[info exists ::env(ECO_REPEATER_REACH_UM)]} {
    set reach_um $::env(ECO_REPEATER_REACH_UM)
  }
  set reach [expr {round($reach_um * $::dbu)}]
  set vt $::env(ECO_PATCH_VT)
  set buffer [peek_spare BUFx4f_ASAP7_75t_$vt $location]
  if {$buffer ne {} && [lindex $buffer 1] <= $reach} {
    set inst [lindex $buffer 0]
    dict set ::taken [$inst getName] [lindex $buffer 1]
    $inst setDoNotTouch 0
    utl::info FLW 1047 "Repeater on [$net getName]: [$inst getName]"
    return [spare_stage $inst $net $name]
  }
  set first [peek_spare INVx4_ASAP7_75t_$vt $location]
  if {$first eq {} || [lindex $first 1] > $reach} {
    utl::info FLW 1048 "No spare repeater within reach of [$net getName]"
    return $net
  }
  set second [peek_spare INVx4_ASAP7_75t_$vt $location [list [lindex $first 0]]]
  if {$second eq {} || [lindex $second 1] > $reach} {
    utl::info FLW 1048 "No spare repeater within reach of [$net getName]"
    return $net
  }
  set stage $net
  foreach pick [list $first $second] suffix {_n {}} {
    set inst [lindex $pick 0]
    dict set ::taken [$inst getName] [lindex $pick 1]
    $inst setDoNotTouch 0
    set stage [spare_stage $inst $stage $name$suffix]
  }
  utl::info FLW 1047 "Repeater on [$net getName]: [[lindex $first 0] getName] and [[lindex $second 0] getName]"
  return $stage
}

# Output net of the spare tie cell nearest to a point
proc nearest_tie {location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_*_tie [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1041 "No spare tie cell"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      return [$iterm getNet]
    }
  }
  utl::error FLW 1042 "[$best getName] drives no net"
}

# A spare's input leaves its tie net, which is routed again. Spare gates
# and tie nets are dont_touch, which odb's connect and disconnect refuse.
proc free_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
    touch $net
  }
}

# Instance of a patch module at a point. inputs maps each input bit (as the
# mapped netlist names it) to a net of the block; the output bits get new
# nets, returned as a dict.
set added {}
proc instantiate {module prefix inputs location} {
  set block $::block
  set nets [dict create]
  foreach {bit net} $inputs {
    dict set nets $bit $net
  }
  set outputs [dict create]
  foreach cell [dict get $::modules $module cells] {
    lassign $cell master_name name connections
    # The patch sits on the one-cycle arbitration path: its gates are the
    # SLVT flavour of the mapped cells (ECO_PATCH_VT)
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$::env(ECO_PATCH_VT)" master_name
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1005 "No master $master_name"
    }
    if {$::metal_only} {
      set inst [take_spare $master $location]
    } else {
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    lappend ::added $inst
    foreach {pin signal} $connections {
      if {![dict exists $nets $signal]} {
        if {[regexp {^(\d+)'b} $signal]} {
          utl::error FLW 1006 "Constant $signal in $module"
        }
        regexp {^\w+} $signal port
        if {[lsearch -exact [dict get $::modules $module inputs] $port] >= 0} {
          utl::error FLW 1007 "Input $signal of $module has no net"
        }
        set net [odb::dbNet_create $block [string map {"\[" "_" "\]" ""} ${prefix}_$signal]]
        dict set nets $signal $net
        dict set outputs $signal $net
      }
      set net [dict get $nets $signal]
      free_pin [$inst findITerm $pin]
      [$inst findITerm $pin] connect $net
      touch $net
    }
  }
  return $outputs
}

proc output_of {outputs bit} {
  if {![dict exists $outputs $bit]} {
    utl::error FLW 1008 "The patch drives no $bit"
  }
  return [dict get $outputs $bit]
}

# Names of the new registers in the patched netlist
set netlist [read [open $::env(ECO_NETLIST)]]
proc new_register {name} {
  set pattern [string map {"\[" "\\\[" "\]" "\\\]" "." "\\."} $name]
  set found [regexp -all -inline "\\\\($pattern\\\$\\S+)\\s" $::netlist]
  if {[llength $found] != 2} {
    utl::error FLW 1009 "Register $name appears [expr {[llength $found] / 2}] times in $::env(ECO_NETLIST)"
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $found 1]]
}

if {!$metal_only} {
  remove_fillers
}
global_route -start_incremental

# Loads that the gated copies take over, before any patch pin joins them
# Hook gates of the base: an OR2 behind each enqueue and free request flop,
# its second input tied low, which the change ties to the bank's urgent
# term instead. Their loads stay where they are.
proc hook_of {unit k} {
  set inst [$::block findInst "hook_[string map {u_ {}} $unit]_request_$k"]
  return [expr {$inst eq "NULL" ? "" : $inst}]
}

proc tied_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        return $iterm
      }
    }
  }
  utl::error FLW 1043 "[$inst getName] has no input tied low"
}

set moves {}
for {set k 0} {$k < $banks} {incr k} {
  foreach unit [list u_enq u_free {*}[lmap w {0 1 2} {string cat "u_walk\[$w\].u_engine"}]] {
    set net [pin_net [register "$unit.bank_request\[$k\]"] QN]
    if {$unit in {u_enq u_free} && [hook_of $unit $k] ne ""} {
      dict set moves "$unit $k" {}
    } else {
      dict set moves "$unit $k" [functional_loads $net]
    }
  }
}
set write_net [pin_net [register u_enq.write] QN]
set write_loads [functional_loads $write_net]

# New flops beside an anchor flop, on its clock leaf and ahead of it in its
# scan chain. Returns the flops.
proc add_flops {anchor names masters location} {
  set flops {}
  if {$::metal_only} {
    # A spare flop already sits on an ungated clock leaf and in a chain, with
    # D tied low, so only D and the loads of QN change
    foreach name $names master $masters {
      set flop [take_spare $master $location]
      lappend ::added $flop
      free_pin [$flop findITerm D]
      touch [pin_net $flop QN]
      lappend flops $flop
    }
    return $flops
  }
  foreach name $names master $masters {
    set flop [odb::dbInst_create $::block $master [new_register $name]]
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend ::added $flop
    [$flop findITerm CLK] connect [pin_net $anchor CLK]
    [$flop findITerm SE] connect [pin_net $anchor SE]
    set state [odb::dbNet_create $::block "eco_[string map {. _ \[ _ \] {}} $name]_q"]
    [$flop findITerm QN] connect $state
    touch $state
    touch [pin_net $anchor CLK]
    touch [pin_net $anchor SE]
    lappend flops $flop
  }

  set scan_in [$anchor findITerm SI]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    utl::error FLW 1010 "[$anchor getName] has no scan input"
  }
  $scan_in disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    touch $previous
    set previous [pin_net $flop QN]
  }
  $scan_in connect $previous
  touch $previous
  return $flops
}

proc flop_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1021 "No master $name"
  }
  return $master
}

# Denial count and urgent flag of each engine, beside the engine's request
# flop. The urgent flag drives the walk gates of all eight banks.
set urgent_master [flop_master $::env(ECO_URGENT_FLOP)]
set state_master [flop_master $::env(ECO_STATE_FLOP)]
set urgent_n {}
set engine_state {}
for {set w 0} {$w < $engines} {incr w} {
  set engine "u_walk\[$w\].u_engine"
  set request [register $engine.request_valid]
  set flops [add_flops $request \
    [list "$engine.denials\[0\]" "$engine.denials\[1\]" "$engine.urgent"] \
    [list $state_master $state_master $urgent_master] [$request getLocation]]
  dict set engine_state $w [list $request $flops]
  lappend urgent_n [pin_net [lindex $flops 2] QN]
}

# Counter and flag next state
set reset [$block findNet core_rst]
if {$reset eq "NULL"} {
  utl::error FLW 1011 "No core_rst net"
}
set urgent_next {}
set urgent_next_n {}
for {set w 0} {$w < $engines} {incr w} {
  lassign [dict get $engine_state $w] request flops
  set engine "u_walk\[$w\].u_engine"
  set read_next [pin_net [register $engine.read_valid] D]
  set engine_reset [expr {$metal_only ? [nearest_copy $reset [$request getLocation]] : $reset}]
  utl::info FLW 1045 "$engine: reset taken from [$engine_reset getName]"
  set inputs [list reset $engine_reset read_next $read_next request_valid_n [pin_net $request QN] \
    {denials_n[0]} [pin_net [lindex $flops 0] QN] {denials_n[1]} [pin_net [lindex $flops 1] QN] \
    urgent_n [pin_net [lindex $flops 2] QN]]
  set outputs [instantiate eco_engine_patch eco_engine${w} $inputs [$request getLocation]]
  foreach flop $flops bit {{denials_next[0]} {denials_next[1]} urgent_next} {
    [$flop findITerm D] connect [output_of $outputs $bit]
  }
  lappend urgent_next [output_of $outputs urgent_next]
  lappend urgent_next_n [output_of $outputs urgent_next_n]
}

# Urgent register and gated requests of each bank. The register sits at the
# centre of the request loads that its gates take over and goes ahead of the
# arbiter's first pointer flop in the scan chain.
set request_n [dict create]
set ungated [dict create]
set bank_urgent {}
set hooked {}
for {set k 0} {$k < $banks} {incr k} {
  set loads {}
  set inputs {}
  set next_inputs {}
  foreach unit {u_enq u_free} port {enq_request_n free_request_n} {
    set net [pin_net [register "$unit.bank_request\[$k\]"] QN]
    dict set request_n "$unit $k" $net
    lappend inputs $port $net
    lappend loads {*}[dict get $moves "$unit $k"]
  }
  for {set w 0} {$w < $engines} {incr w} {
    set unit "u_walk\[$w\].u_engine"
    set flop [register "$unit.bank_request\[$k\]"]
    set net [pin_net $flop QN]
    dict set request_n "$unit $k" $net
    lappend inputs "walk_request_n\[$w\]" $net "walk_urgent_n\[$w\]" [lindex $urgent_n $w]
    lappend next_inputs "walk_request_n\[$w\]" $net "walk_urgent_next_n\[$w\]" [lindex $urgent_next_n $w]
    lappend loads {*}[dict get $moves "$unit $k"]
  }
  set location [centre $loads]

  set anchor [register "u_bank\[$k\].u_arbiter.turn\[0\]"]
  set flop [add_flops $anchor [list "u_bank\[$k\].u_arbiter.urgent_n"] [list $urgent_master] $location]
  set next [instantiate eco_bank_next eco_bank${k}_next $next_inputs $location]
  [$flop findITerm D] connect [output_of $next urgent_n_next]
  lappend bank_urgent [pin_net $flop QN]

  set urgent [pin_net $flop QN]
  lappend inputs urgent $urgent
  set outputs [instantiate eco_bank_patch eco_bank${k} $inputs $location]

  # Enqueue and free requests: the hook gate's tied input takes the urgent
  # term, or a new gate takes the request's loads
  set gates {}
  foreach unit {u_enq u_free} {
    set hook [hook_of $unit $k]
    if {$hook ne ""} {
      $hook setDoNotTouch 0
      set pin [tied_pin $hook]
      free_pin $pin
      $pin connect $urgent
      touch $urgent
      lappend hooked [$hook getName]
      continue
    }
    set gate [instantiate eco_request_gate eco_bank${k}_[string map {u_ {}} $unit] \
      [list request_n [dict get $request_n "$unit $k"] urgent $urgent] $location]
    lappend gates $unit [output_of $gate active_n]
  }
  foreach w {0 1 2} {
    lappend gates "u_walk\[$w\].u_engine" [output_of $outputs "walk_active_n\[$w\]"]
  }

  # Every functional load of a request moves to its gated copy
  foreach {unit gated} $gates {
    dict set ungated [$gated getName] [dict get $request_n "$unit $k"]
    foreach iterm [dict get $moves "$unit $k"] {
      $iterm disconnect
      $iterm connect $gated
    }
    touch [dict get $request_n "$unit $k"]
  }
}

# Enqueue's write, held while an urgent walk takes its bank, beside the
# write stage
set inputs [list write_n $write_net]
for {set k 0} {$k < $banks} {incr k} {
  set tap [dict get $request_n "u_enq $k"]
  if {$metal_only} {
    set tap [behind_buffer $tap]
    # Where the buffer also drives the hook gate, the request path to occ
    # passes it, and the wire to the enqueue field cost bank 4 26 ps there:
    # a repeater beside it carries the request on
    foreach iterm [$tap getITerms] {
      if {[string match hook_enq_request_* [[$iterm getInst] getName]]} {
        set tap [repeater $tap eco_enq_request_n_$k]
        break
      }
    }
    utl::info FLW 1046 "Enqueue request $k taken from [$tap getName]"
  }
  lappend inputs "enq_request_n\[$k\]" $tap "urgent\[$k\]" [lindex $bank_urgent $k]
}
set location [centre [concat $write_loads [[register u_enq.write] findITerm QN]]]
set outputs [instantiate eco_enq_patch eco_enq $inputs $location]
set write_done_n [output_of $outputs write_done_n]
dict set ungated [$write_done_n getName] $write_net
foreach iterm $write_loads {
  $iterm disconnect
  $iterm connect $write_done_n
}
touch $write_net
utl::info FLW 1044 "[llength $hooked] hook gates of the base take the urgent term"
utl::info FLW 1012 "Patch: [llength $added] cells added ([expr {3 * $engines + $banks}] flops), [llength $write_loads] loads of write and [llength [concat {*}[dict values $moves]]] request loads moved"

# Hold buffers that the base put behind a request or write flop now sit
# behind a patch gate, which adds more delay on those short paths than the
# buffer did. On the one-cycle arbitration path they cost setup, so they
# are removed and their loads join the gate's output; the sign-off hold
# check judges the result.
set removed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
        continue
      }
      set loads {}
      foreach far [$out getITerms] {
        if {![$far isOutputSignal]} {
          lappend loads $far
        }
      }
      $load disconnect
      [$buffer findITerm Y] disconnect
      foreach far $loads {
        $far disconnect
        $far connect $net
      }
      if {[dict exists $changed [$out getName]]} {
        dict unset changed [$out getName]
      }
      odb::dbNet_destroy $out
      lappend removed [$buffer getName]
      if {$metal_only} {
        set tie [nearest_tie [$buffer getLocation]]
        [$buffer findITerm A] connect $tie
        touch $tie
      } else {
        odb::dbInst_destroy $buffer
      }
      touch $net
    }
  }
}
if {$metal_only} {
  utl::info FLW 1022 "[llength $removed] hold buffers behind the patch gates taken out, inputs tied: [join $removed {, }]"
} else {
  utl::info FLW 1022 "[llength $removed] hold buffers behind the patch gates removed: [join $removed {, }]"
}

# A scan input that a moved or removed buffer left on a gated copy goes
# back to the flop's own output, so that shifting never passes a gate
set rescued 0
dict for {name original} $ungated {
  set gated [$block findNet $name]
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $original
      touch $original
      incr rescued
    }
  }
}
utl::info FLW 1023 "$rescued scan inputs moved back from a gated copy to their flop"

# Legalize the new cells only. Spares stay where they are.
if {!$metal_only} {
  set unlock {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend unlock $inst
    }
  }
  detailed_placement
  foreach inst $unlock {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $added {
  set box [$inst getBBox]
  set away ""
  if {$metal_only} {
    set away [format ", %.1f um from its point" [expr {[dict get $taken [$inst getName]] / double($dbu)}]]
  }
  utl::info FLW 1013 [format "%s %s at (%.2f, %.2f)%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $away]
}

# ECO_NETLIST_ONLY=1 stops here with the patched, legalized and unrouted
# database, for an early equivalence run
if {[env_var_equals ECO_NETLIST_ONLY 1]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_netlist.odb
  exit
}

# Unchanged signal nets with wires across a new cell (on M1 to M3, or a
# via from those layers) would short with its pins, and the router moves no
# net that has wires and no guide; the incremental global route gives guides
# only to nets whose pins changed. So these nets take their guides from the
# base's global route (5_0_base_grt.odb, the base's 5_1_grt.odb), lose their
# wires and are routed again within them. Only nets whose pins span a new
# cell can cross it in a route that stays within its pins' box, so the
# wires of those are read. A net that the base's routed repair changed
# after the global route keeps its wires. Spares were in the base when it
# was routed, so a metal-only change has no such nets.
source [file join [file dirname [info script]] wire_cross.tcl]
set margin [expr {$dbu / 2}]
set boxes {}
foreach inst [expr {$metal_only ? {} : $added}] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set cell_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbours [dict create]
set spanning 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set x0 2147483647
  set y0 2147483647
  set x1 -2147483648
  set y1 -2147483648
  set pins 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr pins
  }
  if {$pins == 0} {
    continue
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      incr spanning
      if {[wire_crosses $net $cell_boxes 3]} {
        dict set neighbours [$net getName] $net
      }
      break
    }
  }
}
utl::info FLW 1020 "$spanning unchanged nets span a new cell, [dict size $neighbours] of them with wires across one"

# The changed nets lose their wires and are routed again; the others keep
# their wires, and lose their guides so that the router leaves them.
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

set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $::env(RESULTS_DIR)/5_0_base_grt.odb
set grt_block [[$grt_db getChip] getBlock]
set tech [$db getTech]
set rerouted 0
set kept 0
dict for {name net} $neighbours {
  set base_net [$grt_block findNet $name]
  if {$base_net eq "NULL" || [llength [$base_net getGuides]] == 0 ||
      [llength [$base_net getITerms]] != [llength [$net getITerms]] ||
      [llength [$base_net getBTerms]] != [llength [$net getBTerms]]} {
    incr kept
    continue
  }
  foreach guide [$base_net getGuides] {
    set box [$guide getBox]
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
      [$tech findLayer [[$guide getViaLayer] getName]] $rect [$guide isCongested]
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
odb::dbDatabase_destroy $grt_db
utl::info FLW 1019 "[dict size $neighbours] nets with wires across a new cell: $rerouted routed again within the base's guides, $kept keep their wires"
utl::info FLW 1014 "[expr {[dict size $changed] + $rerouted}] nets to route again"

set drt_args {}
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_patch_drc.rpt
if {$metal_only} {
  source [file join [file dirname [info script]] hold_clocks.tcl]
  hold_clocks $block
  reset_pin_access $block
}
detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args
if {$metal_only} {
  release_clocks
}
if {![design_is_routed]} {
  utl::error FLW 1015 "The ECO left nets unrouted"
}
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$markers > 0} {
  # The database is kept under another name, so that the failed change can
  # be looked at and timed; no later stage reads it
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_patch_unclean.odb
  utl::error FLW 1016 "The ECO's routing left $markers violations ($drc_report)"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_patch_antennas.log]
if {$antennas > 0} {
  utl::error FLW 1017 "The ECO's routing left $antennas antenna violations"
}

if {!$metal_only} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_patch.odb

# Spare field for the walk-urgency change, then the spare clusters
#
# Each group of the change's gates gets twice its cells, by master, at the
# centre of the loads that the group takes over on this placement. The
# masters follow the patch as mapped in the trial (run record eco_03).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by RTL name, without the synthesis suffix
set ::field_registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set ::field_registers [string map {"\\" ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc field_register {name} {
  if {![dict exists $::field_registers $name]} {
    utl::error FLW 1080 "No register $name for the spare field"
  }
  return [dict get $::field_registers $name]
}

# Centre of the cells on a flop's output, the flop itself included
proc load_centre {flops} {
  set x 0
  set y 0
  set count 0
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    set cells [list $flop]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    }
    foreach cell $cells {
      set box [$cell getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {double($x) / $count / $::field_dbu}] [expr {double($y) / $count / $::field_dbu}]]
}
set ::field_dbu $dbu

# Cells of each group of the change, as mapped in the trial. The enqueue
# and free requests have hook gates of their own (flow/hook_gates.tcl).
set bank_cells {AO21x1 AO21x1 AO21x1 OA222x2 SDFHx4}
set enqueue_cells {AO21x1 AO221x1 AO222x2 AO22x1 OR3x1 INVx1 INVx1 INVx1 INVx1 INVx1 INVx1 INVx1 INVx1}
set engine_cells {AO21x1 AO221x1 AOI21x1 INVx1 INVx1 INVx1 INVx1 OR2x2 OR2x2 OR3x1 SDFHx2 SDFHx2 SDFHx4}

set groups {}
for {set k 0} {$k < 8} {incr k} {
  set flops {}
  foreach unit {u_enq u_free u_walk[0].u_engine u_walk[1].u_engine u_walk[2].u_engine} {
    lappend flops [field_register "$unit.bank_request\[$k\]"]
  }
  lappend groups [list bank$k [load_centre $flops] $bank_cells]
}
lappend groups [list enqueue [load_centre [list [field_register u_enq.write]]] $enqueue_cells]
for {set w 0} {$w < 3} {incr w} {
  set flop [field_register "u_walk\[$w\].u_engine.request_valid"]
  set box [$flop getBBox]
  lappend groups [list engine$w [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] $engine_cells]
}

# Repeaters at the enqueue hooks
# The change's wire from each enqueue request to the enqueue field runs about
# 22 um. Without a spare repeater within 10 um of the request's driver, the
# driver takes that wire itself (25 ps lost on bank 6 in release 1.1).
for {set k 0} {$k < 8} {incr k} {
  set hook [$block findInst hook_enq_request_$k]
  if {$hook eq "NULL"} {
    utl::error FLW 1082 "No hook gate hook_enq_request_$k for a repeater"
  }
  set box [$hook getBBox]
  lappend groups [list enqhook$k [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] {BUFx4f} no_reserve]
}

# Field file
# One of each cell goes at the group's point. The second goes 22 um to the
# south, outside the 20 um windows that the floorplan check holds under 60%
# around the arbiters and the write stage: with both at the point those
# windows reached 62 to 64%, and placing the other cells again around a
# fixed field moved the arbitration cone 25 um away from it.
set field_file $::env(RESULTS_DIR)/3_3_spare_field.txt
set stream [open $field_file w]
puts $stream "# group master x_um y_um, written by flow/spare_field.tcl"
foreach group $groups {
  lassign $group name point cells reserve
  lassign $point x y
  foreach cell $cells {
    puts $stream [format "%s_ASAP7_75t_SL %.3f %.3f # %s" $cell $x $y $name]
  }
  if {$reserve eq "no_reserve"} {
    continue
  }
  foreach cell $cells {
    puts $stream [format "%s_ASAP7_75t_SL %.3f %.3f # %s_reserve" $cell $x [expr {$y - 22}] $name]
  }
}
close $stream
utl::info FLW 1081 "Spare field of [llength $groups] groups in $field_file"

set ::env(SPARE_FIELD) $field_file
source [file join [file dirname [info script]] spares.tcl]

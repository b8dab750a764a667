# Floorplan and scan check on a placed database
# Environment: PLACED (placed .odb), FLOORPLAN (2_1_floorplan.odb), CONFIG (flow/config.mk)

set failures 0
set halo 2.0
set channel_min 14.0
set column_half_width 50.0
set density_max 0.60

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_physical {master} {
  return [string match *TAPCELL* [$master getName]]
}

proc config_value {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# Start utilization, on the floorplan before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set utilization [expr {100 * $used / $core_area}]
check [expr {abs($utilization - 50) <= 2}] [format "start utilization %.1f%% (50 +/- 2)" $utilization]
odb::dbDatabase_destroy $floorplan_db

# Placed database
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
check [expr {abs($aspect - 4) <= 0.04}] [format "die %.2f x %.2f um, aspect %.3f (4:1)" \
  [microns [$die dx]] [microns [$die dy]] $aspect]
set center_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set center_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]

# Macros
set banks {}
set lists {}
set regfiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  switch [$master getName] {
    fakeram_256x64 {
      regexp {(\d+)} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
    fakeram_32x46 { lappend lists $inst }
    fakeregfile_64x64 { lappend regfiles $inst }
  }
}
check [expr {[llength $macros] == 13}] "[llength $macros] macros (13)"
check [expr {[llength $banks] == 8 && [llength $lists] == 2 && [llength $regfiles] == 3}] \
  "[llength $banks] banks, [llength $lists] range lists, [llength $regfiles] register files"
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]

foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= [microns [$core xMin]] && $x1 <= [microns [$core xMax]] \
    && $y0 >= [microns [$core yMin]] && $y1 <= [microns [$core yMax]]}]
  check [expr {[$inst isFixed] && $inside}] "[$inst getName] fixed inside the core"
}

# Banks 0 to 3 west of centre and 4 to 7 east, each pair facing across its channel
set channels {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [lindex $banks $index]
  lassign [box_of $inst] x0 y0 x1 y1
  set side [expr {($x0 + $x1) / 2 < $center_x ? "west" : "east"}]
  set expected_side [expr {$index < 4 ? "west" : "east"}]
  set expected_orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  check [expr {$side eq $expected_side && [$inst getOrient] eq $expected_orient}] \
    "bank $index [$inst getName] $side, [$inst getOrient] ($expected_side, $expected_orient)"
}
foreach {west east} {0 1 2 3 4 5 6 7} {
  set pins_west [lindex [box_of [lindex $banks $west]] 2]
  set pins_east [lindex [box_of [lindex $banks $east]] 0]
  set width [expr {$pins_east - $pins_west}]
  lappend channels [list "channel $west-$east" $pins_west $pins_east]
  check [expr {$width >= $channel_min}] [format "channel between banks $west and $east %.2f um (>= %.0f)" \
    $width $channel_min]
}

# Macros on the manufacturing grid, overlapping nothing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  check [expr {$on_grid && [llength $overlaps] == 0}] \
    "[$inst getName] on the grid, overlapping [expr {[llength $overlaps] ? [join $overlaps {, }] : {nothing}}]"
}

# Legal placement: the detailed placer's own check over every cell
set placement_error [catch {check_placement -verbose} message]
check [expr {!$placement_error}] "check_placement [expr {$placement_error ? $message : {clean}}]"

# Supply nets: every shape and instance pin of VDD and VSS reaches the grid
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  check [expr {!$grid_error}] "check_power_grid $net [expr {$grid_error ? $message : {connected}}]"
}

# Central column
foreach inst [concat $lists $regfiles] {
  lassign [box_of $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {[string match -nocase *fifo* $name] || [string match -nocase *enq* $name]} {
    set expected_orient MY
  } else {
    set expected_orient R0
  }
  set in_column [expr {$x0 >= $center_x - $column_half_width && $x1 <= $center_x + $column_half_width}]
  check [expr {$in_column && [$inst getOrient] eq $expected_orient}] \
    "$name in the central column, [$inst getOrient] ($expected_orient)"
}

# Keep-outs: no cell within the halo of a macro
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set intruders 0
  foreach inst $cells {
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    if {$cx1 > $x0 - $halo + 0.001 && $cx0 < $x1 + $halo - 0.001 && $cy1 > $y0 - $halo + 0.001 && $cy0 < $y1 + $halo - 0.001} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$intruders cells within $halo um of [$macro getName]"
}

# Pin edges
set edges {
  enq_* north free_* north clk north rst_n north
  rpt_* south egr_* south
  ring_* west scan_* west test_mode west
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set edge unplaced
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    if {$y1 >= $die_y1 - 0.001} {
      set edge north
    } elseif {$y0 <= [microns [$die yMin]] + 0.001} {
      set edge south
    } elseif {$x0 <= [microns [$die xMin]] + 0.001} {
      set edge west
    } elseif {$x1 >= $die_x1 - 0.001} {
      set edge east
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name $edge ($expected)"
  }
  set top_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$top_layer getRoutingLevel] > 7} {
    lappend misplaced "$name on [$top_layer getName]"
  }
}
check [expr {[llength $misplaced] == 0}] "pin edges by prefix [join [lrange $misplaced 0 9] {, }]"
foreach name {clk rst_n} {
  set box [[$block findBTerm $name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  check [expr {abs($x - $center_x) <= 5}] [format "$name at %.1f um, centre %.1f um" $x $center_x]
}

# Scan flops, Vt mix
set plain 0
set scan 0
set slvt 0
set counted 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  incr counted
  if {[regexp {^SDF} $name]} {
    incr scan
  } elseif {[regexp {^(DFF|ASYNC)} $name]} {
    incr plain
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
check [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain flops without scan"
set slvt_share [expr {100.0 * $slvt / $counted}]
check [expr {$slvt_share <= 28}] [format "SLVT %.1f%% of %d cells (<= 28%%)" $slvt_share $counted]

# Routing layers
set top [config_value MAX_ROUTING_LAYER]
check [expr {$top eq "M7"}] "MAX_ROUTING_LAYER $top (M7)"

# Placement density by region: cell area over row area inside the region
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc density {x0 y0 x1 y1} {
  set free 0.0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free + $dx * $dy}]
    }
  }
  set used 0.0
  foreach inst $::cells {
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + [area_of [$inst getMaster]]}]
    }
  }
  if {$free == 0} {
    return 0.0
  }
  return [expr {$used / $free}]
}

lassign [box_of [lindex $banks 0]] row_x0 row_y0
lassign [box_of [lindex $banks 7]] - - row_x1 row_y1
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set column_x0 [expr {$center_x - $column_half_width}]
set column_x1 [expr {$center_x + $column_half_width}]
set regions [list \
  [list "west end" $core_x0 $core_y0 $row_x0 $core_y1] \
  [list "east end" $row_x1 $core_y0 $core_x1 $core_y1] \
  [list "north band, west" $row_x0 $row_y1 $column_x0 $core_y1] \
  [list "north band, east" $column_x1 $row_y1 $row_x1 $core_y1] \
  [list "south band, west" $row_x0 $core_y0 $column_x0 $row_y0] \
  [list "south band, east" $column_x1 $core_y0 $row_x1 $row_y0] \
  [list "central column" $column_x0 $core_y0 $column_x1 $core_y1]]
foreach entry $channels {
  lassign $entry name x0 x1
  lappend regions [list $name $x0 $row_y0 $x1 $row_y1]
}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set value [density $x0 $y0 $x1 $y1]
  check [expr {$value <= $density_max}] [format "density %-18s %5.1f%% (<= %.0f%%)" $name \
    [expr {100 * $value}] [expr {100 * $density_max}]]
}

# Windows around the bank arbiters and the enqueue write stage, where the
# arbiter change must find room
proc window {pattern} {
  set xs {}
  set ys {}
  foreach inst $::cells {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
}

set windows {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend windows "arbiter $index" "^u_bank\\\[$index\\\]\\.u_arbiter\\."
}
lappend windows "enqueue write stage" {^u_enq\.(stage_|bank_row|bank_request|write)}
foreach {name pattern} $windows {
  set box [window $pattern]
  if {$box eq ""} {
    check 0 "no cells found for $name"
    continue
  }
  set value [density {*}$box]
  check [expr {$value < $density_max}] [format "density %-18s %5.1f%% (< %.0f%%) in 20 x 20 um at %.0f, %.0f" \
    $name [expr {100 * $value}] [expr {100 * $density_max}] [expr {[lindex $box 0] + 10}] [expr {[lindex $box 1] + 10}]]
}

puts "$failures failed"
exit [expr {$failures > 0}]

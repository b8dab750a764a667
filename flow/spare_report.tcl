# Spare cell report of a placed database (ODB, FIELD and REPORT in the environment)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {ODB FIELD REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "cannot read the database $::env(ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read the database $::env(ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Cell type as the spare names carry it, as in ao21x1
proc type_of {master_name} {
  return [string tolower [regsub {_ASAP7_75t_.*} $master_name {}]]
}

set lines {}
proc say {args} {
  lappend ::lines [join $args]
}

# Field file
if {![file isfile $::env(FIELD)] || [catch {open $::env(FIELD)} stream]} {
  fail "cannot read the field file $::env(FIELD)"
}
set field_lines {}
set points [dict create]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s*#\s*(\S+)$} $line -> master x y group]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    close $stream
    fail "$::env(FIELD) line $number is not MASTER X_UM Y_UM # GROUP: $line"
  }
  if {![string match *_ASAP7_75t_* $master]} {
    set master ${master}_ASAP7_75t_SL
  }
  if {[dict exists $points $group]} {
    lassign [dict get $points $group] group_x group_y
    if {$x != $group_x || $y != $group_y} {
      close $stream
      fail "$::env(FIELD) line $number gives group $group a second point"
    }
  }
  dict set points $group [list $x $y]
  lappend field_lines [list $master $x $y $group]
}
close $stream
if {[llength $field_lines] == 0} {
  fail "no cells in the field file $::env(FIELD)"
}

# Spare instances
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  fail "no spare cells (spare_*) in $::env(ODB)"
}
set spread [dict create]
set field_cells [dict create]
set field_ties {}
foreach inst $spares {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "$name is not placed"
  }
  if {![regexp {^spare_(spread|field)(\d+)_(.+)$} $name -> kind cluster rest]} {
    fail "$name is neither a spread nor a field spare"
  }
  if {$kind eq "spread"} {
    dict lappend spread $cluster $inst
  } elseif {$rest eq "tie"} {
    lappend field_ties $inst
  } else {
    dict set field_cells $name $inst
  }
}

say "Spare cells of $::env(ODB)"
say "Field file $::env(FIELD)"
say ""

# Spares by master
set by_master [dict create]
set spare_area 0.0
set tie_count 0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  incr tie_count [string match *_tie [$inst getName]]
  set spare_area [expr {$spare_area + [area_of $master]}]
}
set placed 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  incr placed
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [area_of $master]}]
  }
}

say "Spares by master"
say [format "  %-24s %6s %10s" master cells um2]
foreach name [lsort [dict keys $by_master]] {
  set master [[ord::get_db] findMaster $name]
  set count [dict get $by_master $name]
  say [format "  %-24s %6d %10.2f" $name $count [expr {$count * [area_of $master]}]]
}
say [format "  %-24s %6d %10.2f" total [llength $spares] $spare_area]
say [format "  %d cells with %d tie cells, %.2f um2, %.2f%% of %d placed instances and %.2f%% of their %.1f um2 of standard cells (taps and fillers left out)" \
  [llength $spares] $tie_count $spare_area [expr {100.0 * [llength $spares] / $placed}] $placed \
  [expr {100.0 * $spare_area / $placed_area}] $placed_area]
say ""

# Field cells against the field file, by master
set file_masters [dict create]
foreach line $field_lines {
  dict incr file_masters [lindex $line 0]
}
set database_masters [dict create]
dict for {name inst} $field_cells {
  dict incr database_masters [[$inst getMaster] getName]
}
foreach name [lsort -unique [concat [dict keys $file_masters] [dict keys $database_masters]]] {
  set in_file [expr {[dict exists $file_masters $name] ? [dict get $file_masters $name] : 0}]
  set in_database [expr {[dict exists $database_masters $name] ? [dict get $database_masters $name] : 0}]
  if {$in_file != $in_database} {
    fail "$in_database field cells of $name in the database, $in_file in the field file"
  }
}

# Field cells to groups by replay
# The field clustering of flow/spares.tcl is deterministic in file order,
# so we replay it to name every field cell and its group. It needs the
# field reach and tie fanout, which we read from that script.
set spares_script [file join [file dirname [file normalize [info script]]] spares.tcl]
if {[catch {open $spares_script} stream]} {
  fail "cannot read $spares_script for the field reach and tie fanout"
}
set text [read $stream]
close $stream
if {![regexp -line {^set ::spare_field_reach_um\s+(\S+)\s*$} $text -> reach_um]
    || ![regexp -line {^set ::spare_tie_fanout\s+(\S+)\s*$} $text -> tie_fanout]
    || ![string is double -strict $reach_um] || ![string is integer -strict $tie_fanout]} {
  fail "no field reach or tie fanout in $spares_script"
}

proc tied_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [$mterm getName] ni {SI SE}} {
      incr count
    }
  }
  return $count
}

set queue {}
foreach line $field_lines {
  lassign $line name x y group
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name, named in the field file"
  }
  lappend queue [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $group]
}
set reach [expr {$reach_um * $dbu}]
set replayed [dict create]
set cluster 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] - seed_x seed_y
  set members {}
  set rest {}
  set fanout 0
  foreach cell $queue {
    lassign $cell master x y
    set inputs [tied_inputs $master]
    if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach && ([llength $members] == 0 || $fanout + $inputs <= $tie_fanout)} {
      lappend members $cell
      incr fanout $inputs
    } else {
      lappend rest $cell
    }
  }
  set queue $rest
  set serials [dict create]
  foreach cell $members {
    lassign $cell master - - group
    set type [type_of [$master getName]]
    dict incr serials $type
    dict set replayed spare_field${cluster}_${type}_[expr {[dict get $serials $type] - 1}] [list [$master getName] $group]
  }
  incr cluster
}
set replay_matches 0
dict for {name entry} $replayed {
  if {[dict exists $field_cells $name] && [[[dict get $field_cells $name] getMaster] getName] eq [lindex $entry 0]} {
    incr replay_matches
  }
}

# Field cells to groups by nearest point
# Each group takes as many cells of a master as the file gives it, so we
# hand out the cell-to-point pairs shortest first.
set quota [dict create]
foreach line $field_lines {
  lassign $line name - - group
  dict incr quota "$group $name"
}
set pairs {}
dict for {name inst} $field_cells {
  lassign [centre_of $inst] x y
  set master [[$inst getMaster] getName]
  dict for {group point} $points {
    if {[dict exists $quota "$group $master"]} {
      lassign $point px py
      lappend pairs [list [expr {abs($x - $px) + abs($y - $py)}] $name $group]
    }
  }
}
set nearest [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair - name group
  set master [[[dict get $field_cells $name] getMaster] getName]
  if {![dict exists $nearest $name] && [dict get $quota "$group $master"] > 0} {
    dict set nearest $name $group
    dict incr quota "$group $master" -1
  }
}
if {[dict size $nearest] != [dict size $field_cells]} {
  fail "[expr {[dict size $field_cells] - [dict size $nearest]}] field cells left without a group"
}

set field_total [dict size $field_cells]
set cell_group [dict create]
if {$replay_matches == $field_total && [dict size $replayed] == $field_total} {
  dict for {name entry} $replayed {
    dict set cell_group $name [lindex $entry 1]
  }
  set agree 0
  dict for {name group} $cell_group {
    if {[dict get $nearest $name] eq $group} {
      incr agree
    }
  }
  set method [format "by replaying the field clustering in file order (reach %s um, tie fanout %s), all %d names matched, and the nearest group point agrees for %d" \
    $reach_um $tie_fanout $field_total $agree]
} else {
  set cell_group $nearest
  set method [format "by nearest group point with each group's masters as quota, since the replay in file order matched %d of %d names" \
    $replay_matches $field_total]
}

# Field clusters by group
set groups [dict keys $points]
set group_cells [dict create]
dict for {name group} $cell_group {
  dict lappend group_cells $group $name
}
foreach group $groups {
  if {![dict exists $group_cells $group]} {
    fail "no field cells for group $group"
  }
}
say "Field clusters by group"
say "  Cells are matched to groups $method."
say [format "  %-9s %5s  %-12s %s" group cells clusters masters]
foreach group $groups {
  set names [dict get $group_cells $group]
  set clusters [lsort -integer -unique [lmap name $names {regexp -inline {\d+} $name}]]
  set masters [dict create]
  foreach line $field_lines {
    if {[lindex $line 3] eq $group} {
      dict set masters [type_of [lindex $line 0]] 0
    }
  }
  foreach name $names {
    dict incr masters [type_of [[[dict get $field_cells $name] getMaster] getName]]
  }
  set listing [join [lmap {type count} $masters {string cat "$type $count"}] ", "]
  say [format "  %-9s %5d  %-12s %s" $group [llength $names] [join $clusters ,] $listing]
}
say "  [llength $field_ties] field tie cells, one per field cluster"
say ""

# Field-to-load distances
say "Field-to-load distances, Manhattan from cell centre to the group's point (um)"
say [format "  %-9s %9s %9s %7s %7s %7s" group x y min mean max]
foreach group $groups {
  lassign [dict get $points $group] px py
  set distances {}
  foreach name [dict get $group_cells $group] {
    lassign [centre_of [dict get $field_cells $name]] x y
    lappend distances [expr {abs($x - $px) + abs($y - $py)}]
  }
  say [format "  %-9s %9.3f %9.3f %7.2f %7.2f %7.2f" $group $px $py [tcl::mathfunc::min {*}$distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}
say ""

# Floorplan regions and windows
# These are the regions and windows of the floorplan check, built the same
# way from the banks, the core and the arbiter and enqueue cells.
set column_half_width 50.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  fail "[llength $banks] banks, the regions need 8"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set column_x0 [expr {$center_x - $column_half_width}]
set column_x1 [expr {$center_x + $column_half_width}]
lassign [box_of [lindex $banks 0]] row_x0 row_y0
lassign [box_of [lindex $banks 7]] - - row_x1 row_y1
set regions [list \
  [list "west end" $core_x0 $core_y0 $row_x0 $core_y1] \
  [list "east end" $row_x1 $core_y0 $core_x1 $core_y1] \
  [list "north band, west" $row_x0 $row_y1 $column_x0 $core_y1] \
  [list "north band, east" $column_x1 $row_y1 $row_x1 $core_y1] \
  [list "south band, west" $row_x0 $core_y0 $column_x0 $row_y0] \
  [list "south band, east" $column_x1 $core_y0 $row_x1 $row_y0] \
  [list "central column" $column_x0 $core_y0 $column_x1 $core_y1]]
foreach {west east} {0 1 2 3 4 5 6 7} {
  set x0 [lindex [box_of [lindex $banks $west]] 2]
  set x1 [lindex [box_of [lindex $banks $east]] 0]
  lappend regions [list "channel $west-$east" $x0 $row_y0 $x1 $row_y1]
}

# Cells as centre and area
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [centre_of $inst] x y
  lappend cells [list $x $y [area_of $master] [string match spare_* [$inst getName]] [string map {\\ {}} [$inst getName]]]
}

proc window {pattern} {
  set xs {}
  set ys {}
  foreach cell $::cells {
    lassign $cell x y - - name
    if {[regexp $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
}

set windows $regions
foreach index {0 1 2 3 4 5 6 7} {
  set box [window "^u_bank\\\[$index\\\]\\.u_arbiter\\."]
  if {$box eq ""} {
    fail "no cells for the arbiter $index window"
  }
  lappend windows [list "arbiter $index" {*}$box]
}
set box [window {^u_enq\.(stage_|bank_row|bank_request|write)}]
if {$box eq ""} {
  fail "no cells for the enqueue write stage window"
}
lappend windows [list "enqueue write stage" {*}$box]

# Spread clusters by region
# A cluster goes to the first region that holds the centre of its cells.
set region_counts [dict create]
set region_clusters [dict create]
set used_types {}
dict for {cluster insts} $spread {
  set xs [lmap inst $insts {lindex [centre_of $inst] 0}]
  set ys [lmap inst $insts {lindex [centre_of $inst] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set home elsewhere
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $name
      break
    }
  }
  dict incr region_clusters $home
  foreach inst $insts {
    set type [type_of [[$inst getMaster] getName]]
    if {[string match *_tie [$inst getName]]} {
      set type tie
    }
    if {$type ni $used_types} {
      lappend used_types $type
    }
    dict incr region_counts "$home $type"
  }
}
say "Spread clusters by floorplan region"
set header [format "  %-18s %8s" region clusters]
foreach type $used_types {
  append header [format " %8s" $type]
}
say $header
foreach name [concat [lmap region $regions {lindex $region 0}] elsewhere] {
  if {![dict exists $region_clusters $name]} {
    continue
  }
  set row [format "  %-18s %8d" $name [dict get $region_clusters $name]]
  foreach type $used_types {
    set count [expr {[dict exists $region_counts "$name $type"] ? [dict get $region_counts "$name $type"] : 0}]
    append row [format " %8d" $count]
  }
  say $row
}
say "  [dict size $spread] spread clusters"
say ""

# Region densities
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

say "Placement density by window, cell area over row area"
say [format "  %-20s %-31s %8s %8s %10s" window "box (um)" "all" "no spare" "spare um2"]
foreach entry $windows {
  lassign $entry name x0 y0 x1 y1
  set free 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free + $dx * $dy}]
    }
  }
  set used 0.0
  set spare_used 0.0
  foreach cell $cells {
    lassign $cell x y area spare
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + $area}]
      if {$spare} {
        set spare_used [expr {$spare_used + $area}]
      }
    }
  }
  set box [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
  if {$free == 0} {
    say [format "  %-20s %-31s %8s %8s %10.2f" $name $box "no rows" "no rows" $spare_used]
  } else {
    say [format "  %-20s %-31s %7.1f%% %7.1f%% %10.2f" $name $box [expr {100 * $used / $free}] \
      [expr {100 * ($used - $spare_used) / $free}] $spare_used]
  }
}
say ""

say "spare report: [llength $spares] spares, [llength $groups] field groups"

if {[catch {open $::env(REPORT) w} stream]} {
  fail "cannot write $::env(REPORT)"
}
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

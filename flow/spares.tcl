# Spare cells for metal-only changes

# Cluster contents and count
# 37 clusters of 12 spares and a tie cell are about 1% of the block's 48,000
# placed instances. AOI22x1 and OAI22x1 are the strongest of their kind in
# the library. SPARE_CLUSTERS and SPARE_CLUSTER_CELLS override the two.
set ::spare_clusters 37
set ::spare_cluster_cells {SDFHx2 2 NAND2x2 2 NOR2x2 2 AOI22x1 1 OAI22x1 1 INVx4 2 BUFx4f 1 XOR2x2 1}
if {[info exists ::env(SPARE_CLUSTERS)]} {
  set ::spare_clusters $::env(SPARE_CLUSTERS)
}
if {[info exists ::env(SPARE_CLUSTER_CELLS)]} {
  set ::spare_cluster_cells $::env(SPARE_CLUSTER_CELLS)
}
set ::spare_cluster_rows 2
set ::spare_tie TIELOx1_ASAP7_75t_SL
set ::spare_tie_fanout 24
set ::spare_field_reach_um 4.0

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_instances {} {
  set spares {}
  foreach inst [$::spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Spares are SLVT, since a metal-only change cannot swap them later.
proc spare_master {name} {
  if {![string match *_ASAP7_75t_* $name]} {
    set name ${name}_ASAP7_75t_SL
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1100 "No master $name for a spare"
  }
  if {![string match *_ASAP7_75t_SL $name] || [regexp {x1?p[0-9]} $name]} {
    utl::error FLW 1101 "$name is not an SLVT master that the flow may use"
  }
  return $master
}

# Nearest site on a row for a cell of the given width centred at (x, y),
# as {left bottom orient distance}
proc row_spot {x y width} {
  set best {}
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$x1 - $x0 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set left [expr {$x0 + ($left - $x0) / $site * $site}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
    set distance [expr {abs($left + $width / 2 - $x) + $dy}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $left $y0 $orient $distance]
    }
  }
  return $best
}

proc place_spare {inst x y} {
  lassign [row_spot $x $y [[$inst getMaster] getWidth]] left bottom orient distance
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $distance
}

# One tie-low cell per cluster drives every spare input but the clock and
# the scan pins.
proc add_tie {cluster} {
  set tie [odb::dbInst_create $::spare_block [spare_master $::spare_tie] spare_${cluster}_tie]
  set net [odb::dbNet_create $::spare_block spare_${cluster}_low]
  [$tie findITerm L] connect $net
  return $net
}

proc add_spare {cluster master low} {
  set type [string tolower [regsub {_ASAP7_75t_.*} [$master getName] {}]]
  set serial 0
  while {[$::spare_block findInst spare_${cluster}_${type}_$serial] ne "NULL"} {
    incr serial
  }
  set inst [odb::dbInst_create $::spare_block $master spare_${cluster}_${type}_$serial]
  set flop [expr {[$inst findITerm SE] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {$flop && $pin eq "CLK"} {
      $iterm connect $::spare_clock
    } elseif {$flop && $pin eq "SE"} {
      $iterm connect $::spare_scan_enable
    } elseif {!$flop || $pin ne "SI"} {
      $iterm connect $low
    }
  }
  return $inst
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

proc total_width {masters} {
  return [tcl::mathop::+ 0 {*}[lmap master $masters {$master getWidth}]]
}

proc insert_spares {} {
  set block $::spare_block
  set dbu $::spare_dbu

  # Rows of the standard-cell area, which leave out the macros and their halos
  set ::spare_rows {}
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Clock and scan enable
  # Spare flops sit on the clk port's own net, ahead of every clock gate,
  # and share the scan enable of the other scan flops. Their scan input is
  # left for the stitch after detailed placement.
  set ::spare_clock [[$block findBTerm clk] getNet]
  set enables {}
  set clocked 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict incr enables [[[$inst findITerm SE] getNet] getName]
    if {[[$inst findITerm CLK] getNet] eq $::spare_clock} {
      incr clocked
    }
  }
  if {$clocked == 0} {
    utl::error FLW 1102 "No scan flop is clocked straight from the net of port clk"
  }
  set ::spare_scan_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]]
  if {$::spare_scan_enable eq "NULL"} {
    utl::error FLW 1103 "No scan enable net on the scan flops"
  }

  # Cluster layout
  # The cells of a cluster share its rows by width, and the tie cell goes
  # in the middle of the lower row.
  set layout [lrepeat $::spare_cluster_rows {}]
  set cells {}
  foreach {name count} $::spare_cluster_cells {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [spare_master $name]
    }
  }
  set cells [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $cells]
  foreach master $cells {
    set widths [lmap row_cells $layout {total_width $row_cells}]
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset layout $shortest [concat [lindex $layout $shortest] $master]
  }
  set tie_master [spare_master $::spare_tie]
  set lower [lindex $layout 0]
  lset layout 0 [linsert $lower [expr {[llength $lower] / 2}] $tie_master]
  set cluster_width [tcl::mathfunc::max {*}[lmap row_cells $layout {total_width $row_cells}]]

  # Cluster centres
  # A grid over the core, refined until enough of its points leave room for
  # a whole cluster on rows, thinned evenly to the cluster count.
  set core [$block getCoreArea]
  set fill [expr {$row_area / ([$core dx] * double([$core dy]))}]
  set columns [expr {max(1, int(sqrt($::spare_clusters / $fill * [$core dx] / [$core dy])))}]
  set points {}
  while {[llength $points] < $::spare_clusters} {
    if {$columns * $cluster_width > [$core dx]} {
      utl::error FLW 1110 "No room on the rows for $::spare_clusters spare clusters"
    }
    set grid_rows [expr {max(1, round($columns * double([$core dy]) / [$core dx]))}]
    set points {}
    for {set j 0} {$j < $grid_rows} {incr j} {
      set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $grid_rows / $row_height) * $row_height}]
      for {set k 0} {$k < $columns} {incr k} {
        set i [expr {$j % 2 ? $columns - 1 - $k : $k}]
        set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
        set fits 1
        for {set r 0} {$r < $::spare_cluster_rows} {incr r} {
          set spot [row_spot $x [expr {$y + $r * $row_height}] $cluster_width]
          if {[lindex $spot 3] > $dbu / 10} {
            set fits 0
          }
        }
        if {$fits} {
          lappend points [list $x $y]
        }
      }
    }
    incr columns
  }
  set centres {}
  for {set n 0} {$n < $::spare_clusters} {incr n} {
    lappend centres [lindex $points [expr {$n * [llength $points] / $::spare_clusters}]]
  }

  # Spread clusters
  set ties {}
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set cluster spread$index
    set low [add_tie $cluster]
    lappend ties $low
    set row_y $y
    foreach row_cells $layout {
      set left [expr {$x - [total_width $row_cells] / 2}]
      foreach master $row_cells {
        if {$master eq $tie_master} {
          set inst [$block findInst spare_${cluster}_tie]
        } else {
          set inst [add_spare $cluster $master $low]
        }
        place_spare $inst [expr {$left + [$master getWidth] / 2}] $row_y
        set left [expr {$left + [$master getWidth]}]
      }
      set row_y [expr {$row_y + $row_height}]
    }
    incr index
  }

  # Field
  # One line per cell, MASTER X_UM Y_UM, each cell centred on its point.
  # Cells within the reach of a cluster's first cell share its tie cell,
  # up to the tie fanout.
  set field {}
  if {[info exists ::env(SPARE_FIELD)] && $::env(SPARE_FIELD) ne ""} {
    set file [open $::env(SPARE_FIELD)]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set line [string trim [regsub {#.*} $line {}]]
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
          || ![string is double -strict [lindex $line 2]]} {
        utl::error FLW 1104 "$::env(SPARE_FIELD) line $number is not MASTER X_UM Y_UM: $line"
      }
      lassign $line name x y
      lappend field [list [spare_master $name] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $file
    if {[llength $field] == 0} {
      utl::error FLW 1105 "No cells in $::env(SPARE_FIELD)"
    }
  }
  set reach [expr {$::spare_field_reach_um * $dbu}]
  set field_clusters 0
  while {[llength $field] > 0} {
    lassign [lindex $field 0] - seed_x seed_y
    set members {}
    set rest {}
    set fanout 0
    foreach cell $field {
      lassign $cell master x y
      set inputs [tied_inputs $master]
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach && ($members eq "" || $fanout + $inputs <= $::spare_tie_fanout)} {
        lappend members $cell
        incr fanout $inputs
      } else {
        lappend rest $cell
      }
    }
    set field $rest
    set cluster field$field_clusters
    set low [add_tie $cluster]
    lappend ties $low
    place_spare [$block findInst spare_${cluster}_tie] \
      [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 1}]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 2}]] / [llength $members]}]
    foreach cell $members {
      lassign $cell master x y
      set inst [add_spare $cluster $master $low]
      set distance [place_spare $inst $x $y]
      if {$distance > 2 * $dbu} {
        utl::warn FLW 1111 [format "%s is placed %.1f um from its point (%.1f, %.1f), the nearest row" \
          [$inst getName] [expr {$distance / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    incr field_clusters
  }

  # Supply pins, then dont_touch
  # Repair must leave the spare gates, the tie cells and their nets alone.
  # Spare flops stay free, since the tree builder stops at a dont_touch
  # flop (ODB-0370) when it moves clock pins.
  global_connect
  foreach inst [spare_instances] {
    if {[$inst findITerm SE] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }

  # Summary
  set by_master {}
  set area 0.0
  foreach inst [spare_instances] {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach name [lsort [dict keys $by_master]] {
    utl::info FLW 1106 [format "Spares %-22s %4d" $name [dict get $by_master $name]]
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  set total [tcl::mathop::+ {*}[dict values $by_master]]
  utl::info FLW 1107 [format "Spares: %d cells in %d spread and %d field clusters, %.1f um2, %.2f%% of %d instances" \
    $total $::spare_clusters $field_clusters $area [expr {100.0 * $total / $cells}] $cells]
}

# After detailed placement every spare and tie cell is held where it is.
# Fixed cells that overlap would stop every later legalization, so the
# whole placement is checked first.
proc fix_spares {} {
  check_placement
  set fixed 0
  foreach inst [spare_instances] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
      utl::error FLW 1108 "[$inst getName] is [$inst getPlacementStatus], not PLACED"
    }
    $inst setPlacementStatus FIRM
    incr fixed
  }
  utl::info FLW 1109 "$fixed spare and tie cells fixed in place"
}

# The file runs after global placement to create the spares, and again
# after detailed placement (spare_step fix) to fix them.
if {[info exists ::spare_step] && $::spare_step eq "fix"} {
  if {[llength [spare_instances]] == 0} {
    utl::error FLW 1112 "No spare cells to fix"
  }
  fix_spares
} elseif {[llength [spare_instances]] == 0} {
  insert_spares
} else {
  utl::error FLW 1113 "The block already has spare cells"
}

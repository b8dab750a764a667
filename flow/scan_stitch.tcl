# Scan chains by location, after detailed placement

# Spares legal and fixed first
set ::spare_step fix
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# Clock domain of each scan flop, traced back through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$source', not clk or ring_clk"
  }
  lassign [centre $inst] x y
  dict lappend domains $source [list $inst $x $y]
}

# Chain order
# Each chain takes a horizontal band of equal flop count. It runs east along
# the band's upper half and back west along its lower half, so both of its
# ends are near the scan pins on the west edge.
proc order_band {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

proc split_bands {flops count} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [order_band [lrange $flops $first $last]]
  }
  return $bands
}

set chains [split_bands [dict get $domains clk] $core_chains]
lappend chains [order_band [dict get $domains ring_clk]]

# A synchronizer's first stage is followed by its own second stage, so that
# its output feeds nothing but that stage and no chain ends on it.
proc second_stage {chains first} {
  set name [$first getName]
  set prefix [string range $name 0 [expr {[string first meta_q $name] - 1}]]
  foreach chain $chains {
    foreach inst $chain {
      if {$inst ne $first && [string first $prefix [$inst getName]] == 0
          && ![string match *meta_q* [$inst getName]]} {
        return $inst
      }
    }
  }
  utl::error FLW 921 "No second stage for $name in its clock domain"
}

set pairs {}
foreach domain_chains [list [lrange $chains 0 end-1] [lrange $chains end end]] {
  foreach chain $domain_chains {
    foreach first $chain {
      if {[string match *meta_q* [$first getName]]} {
        lappend pairs [list $first [second_stage $domain_chains $first]]
      }
    }
  }
}
foreach pair $pairs {
  lassign $pair first second
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first]
    expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
  }]
}

# Every flop's QN needs a net to drive the next scan input.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Port buffers
# The RTL leaves scan_in unread and ties scan_out low. The tie cells go, and
# each scan port gets a buffer beside its pin.
proc port_buffer {name bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin])}]
  $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  port_buffer "scan_in_buffer_$index" $port_in [$port_in getNet] $previous

  puts $report "chain $index, [llength $chain] flops, from scan_in\[$index\]"
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      $se disconnect
      $se connect $scan_enable
    }
    puts $report [format "  %4d %s %s" $position [expr {$position % 2 ? "inverted" : "true"}] [$inst getName]]
    set previous [output_net $inst]
    incr position
  }

  set port_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 922 "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  port_buffer "scan_out_buffer_$index" $port_out $previous $out_net
  puts $report "  to scan_out\[$index\], [expr {[llength $chain] % 2 ? "inverted" : "true"}]"
  incr index
}
close $report

# No chain changes clock or edge: every scan flop is an SDFH on the rising
# edge of its chain's clock, so no lockup latch is needed.
set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 923 "Scan chains: [llength $chains], flops per chain $lengths"

# Scan enable tree
# The flow's SDC holds scan_en and test_mode by case analysis, and the
# resizer never repairs a constant net, so both are buffered here with the
# case analysis lifted for this session.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# Macro clock pins, port budgets and repair after the clock tree

set block [ord::get_db_block]

# Leaves of the register tree: tree buffers that drive register clock pins,
# by the clock that reaches them
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set upstream [$input getNet]
        }
      }
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [clock_root $net] eq "clk"} {
    set box [$inst getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 931 "No leaf of the clk tree found"
}

# Far registers
# The tree builder's clusters can leave a register 30 to 50 um from its
# leaf buffer: after run_12's tree, 15 of 460 leaves reached past 15 um,
# and their far pins missed the 60 ps clock slew limit at TT. Smaller
# clusters (-sink_clustering_max_diameter 20) gave fewer, wider leaves. A
# register farther than CLOCK_LEAF_REACH_UM from its buffer moves to the
# nearest other leaf of the same tree, if that one is nearer. Timing repair
# below sees the new arrivals.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * $dbu}]
set moved 0
set kept 0
foreach leaf $leaves {
  lassign $leaf net leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $reach} {
      continue
    }
    set best ""
    set best_distance 0
    foreach other $leaves {
      lassign $other other_net other_x other_y
      if {$other_net eq $net} {
        continue
      }
      set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best ne "" && $best_distance < $distance} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 935 [format "%s moves from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
    } else {
      incr kept
    }
  }
}
utl::info FLW 936 "$moved registers moved to a nearer leaf; $kept farther than [expr {$reach / $dbu}] um kept"

# Macro clock pins
# A macro clock pin loads a leaf with 25 fF, as much as 40 flops. On the
# leaves of run_12 (each macro pin on its nearest leaf, those leaves at
# BUFx24) ten pins reached 71 to 85 ps of slew at TT against the 60 ps
# limit, at macros 15 to 36 um from the leaf and at leaves with two macro
# pins. Each macro clock pin now gets a buffer of its own beside the pin,
# driven from the net that drives its nearest leaf buffer, so that it sits
# at the leaves' depth of the tree.
set macro_buffer [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
if {$macro_buffer eq "NULL"} {
  utl::error FLW 937 "No master $::env(CLOCK_MACRO_BUFFER)"
}
set serial 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set branch [[$leaf_buffer findITerm A] getNet]
  incr serial
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$serial]
  set net [odb::dbNet_create $block clknet_macro_$serial]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Left of the pin, which lies on the macro's left edge; detailed
  # placement below makes it legal.
  set macro_box [[$pin getInst] getBBox]
  $buffer setLocation [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth] - 2 * $dbu}] \
    [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "%s/%s on %s, a sibling of %s (%.1f um away) on %s" $inst_name $pin_name \
    [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}] [$branch getName]]
}
global_connect
utl::info FLW 934 "$serial macro clock pins on buffers of their own"

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(WISHRAM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Trunk rule
# Tree nets that drive only other tree cells get double spacing on M4 to M7.
# Width stays single, because M2 to M7 are RECTONLY and double-width trunks
# left 73 Rect Only markers on M4 and M5 where they met their vias. The rule
# is set after repair, since repair_timing on nets with a rule stopped with
# ODB-0445.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set tree_nets [lmap name {clk ring_clk} {[$block findBTerm $name] getNet}]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [clock_root $net] in {clk ring_clk}} {
      lappend tree_nets $net
    }
  }
}
set trunks 0
foreach net $tree_nets {
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {$inner && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 933 "Trunk rule on $trunks of [llength $tree_nets] clock nets"

# Scan chains of a netlist, traced from each scan_out back to its scan_in
# Usage: tclsh scan_chains.tcl NETLIST CHAINS OUT_DIR

lassign $argv netlist chains out_dir
set file [open $netlist]
set text [read $file]
close $file

regsub -all {\(\*.*?\*\)} $text {} text
regsub -all {//[^\n]*} $text {} text

# Drivers of every net, and the pins of every instance
set outputs {Y QN Q GCLK H L CON SN}
set keywords {module input output inout wire assign endmodule}
array set alias {}
array set driver {}
array set cell {}
array set pins {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set alias($left) $right
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name connections]} {
    continue
  }
  if {$master in $keywords} {
    continue
  }
  set cell($name) $master
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} $connections] {
    set pins($name,$pin) $net
    if {$pin in $outputs} {
      set driver($net) [list $name $pin]
    }
  }
}

# Walk each chain backwards through buffers, inverters and scan flops. An
# SDFH flop drives QN, so each one inverts the data once more.
set failures 0
set arguments [open $out_dir/plusargs w]
set listing [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set start "scan_in\[$chain\]"
  set flops {}
  set invert 0
  set error ""
  set steps 0
  while {$net ne $start && $error eq ""} {
    if {[incr steps] > 1000000} {
      set error "no end after $steps steps"
    } elseif {[info exists alias($net)]} {
      set net $alias($net)
    } elseif {![info exists driver($net)]} {
      set error "net $net has no driver"
    } else {
      lassign $driver($net) name pin
      set master $cell($name)
      if {[regexp {^(BUF|HB)} $master]} {
        set net $pins($name,A)
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set net $pins($name,A)
        set invert [expr {!$invert}]
      } elseif {[regexp {^SDFH} $master] && $pin eq "QN"} {
        if {[info exists seen($name)]} {
          set error "loop at $name"
        }
        set seen($name) $chain
        lappend flops $name
        set net $pins($name,SI)
        set invert [expr {!$invert}]
      } else {
        set error "net $net is driven by $master $name/$pin"
      }
    }
  }
  if {$error ne ""} {
    puts "chain $chain: FAIL, $error"
    incr failures
    continue
  }

  set length [llength $flops]
  puts "chain $chain: $length flops, [expr {$invert ? "inverting" : "not inverting"}]"
  puts $arguments "+length$chain=$length +invert$chain=$invert"
  foreach name [lreverse $flops] {
    puts $listing "$chain $name"
  }
}
close $arguments
close $listing

# Full scan: no flop is left off the chains
set off_chain {}
foreach name [array names cell] {
  if {[regexp {^(SDF|DFF)} $cell($name)] && ![info exists seen($name)]} {
    lappend off_chain $name
  }
}
puts "[array size seen] flops on chains, [llength $off_chain] on none"
if {[llength $off_chain] > 0} {
  puts "FAIL: off the chains: [join [lrange [lsort $off_chain] 0 9] {, }]"
  incr failures
}

exit [expr {$failures > 0}]

# Netlist copy with one chain broken: the middle flop of CHAIN has SE tied low
# Usage: tclsh break_chain.tcl NETLIST CHAINS_LISTING CHAIN OUT

lassign $argv netlist listing chain out

set flops {}
set file [open $listing]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (.+)$} $line -> number name] && $number == $chain} {
    lappend flops $name
  }
}
close $file
if {[llength $flops] == 0} {
  puts "no flops listed for chain $chain"
  exit 1
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]

set file [open $netlist]
set text [read $file]
close $file

# The instance is where the name is followed by its connection list
set length [string length $flop]
set start -1
while {[set start [string first $flop $text [expr {$start + 1}]]] >= 0} {
  set after [string range $text [expr {$start + $length}] [expr {$start + $length + 8}]]
  if {[string index [string trimleft $after] 0] eq "("} {
    break
  }
}
set pin [string first ".SE(" $text $start]
set end [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || $pin > [string first ";" $text $start]} {
  puts "$flop not found in $netlist"
  exit 1
}
set text [string replace $text $pin $end ".SE(1'b0)"]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "chain $chain: SE of $flop tied low in $out"

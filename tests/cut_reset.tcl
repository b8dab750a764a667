# Netlist copy with the core reset cut: the first flop of each synchronizer
# of rst_n (u_rst_core and u_rst_core_ring) has its D input tied high, so
# the core reset never reaches the logic.
# Usage: tclsh cut_reset.tcl NETLIST OUT

lassign $argv netlist out

set file [open $netlist]
set text [read $file]
close $file

set cut 0
foreach sync {u_rst_core u_rst_core_ring} {
  # The flop's instance name holds "<sync>.meta_q" and is followed by its
  # connection list
  set key "$sync.meta_q"
  set found 0
  set start -1
  while {[set start [string first $key $text [expr {$start + 1}]]] >= 0} {
    set rest [string range $text [expr {$start + [string length $key]}] end]
    if {![regexp {^[^\s(;]*\s*\(} $rest]} {
      continue
    }
    # the character before the key ends the cell name's blank or an escape
    set before [string index $text [expr {$start - 1}]]
    if {$before ne "\\" && ![string is space $before]} {
      continue
    }
    set semi [string first ";" $text $start]
    set pin [string first ".D(" $text $start]
    if {$pin < 0 || $pin > $semi} {
      puts "FAIL: $key has no D input in $netlist"
      exit 1
    }
    set end [string first ")" $text $pin]
    set text [string replace $text $pin $end ".D(1'b1)"]
    incr found
  }
  if {$found != 1} {
    puts "FAIL: $found instances named $key in $netlist, one expected"
    exit 1
  }
  incr cut
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "reset cut: D of u_rst_core.meta_q and u_rst_core_ring.meta_q tied high in $out"

# Clock tree setup

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, and M4 and M5 both have about 20 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would give the 13 macros a tree of their own and clock
# them well ahead of the registers that talk to them. Their clock pins leave
# the clock net here, and after the tree each gets a buffer of its own on
# the branch of its nearest register leaf (flow/cts_finish.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets"

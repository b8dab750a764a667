# Boxes of a placed database for flow/place_image.py (ODB and BOXES in the environment)

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc write_box {out kind group box} {
  puts $out [join [list $kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

write_box $out die - [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $out macro [$master getName] [$inst getBBox]
  } elseif {[regexp {^spare_(spread|field)} [$inst getName] -> cluster_kind]} {
    write_box $out spare $cluster_kind [$inst getBBox]
  } elseif {![string match *TAPCELL* [$master getName]]} {
    # Cells are grouped by their top-level instance, as in u_walk[2].
    set group [lindex [split [$inst getName] .] 0]
    if {[string first . [$inst getName]] < 0} {
      set group top
    }
    write_box $out cell $group [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= 7} {
        write_box $out pin - $box
      }
    }
  }
}
close $out

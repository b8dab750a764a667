# Boxes for the ECO picture (eco/eco_image.py): the die, the macros, the
# cells that the ECO added (the patch gates eco_bank*, eco_engine*,
# eco_enq* and the new flops) or, in a metal-only ECO, the spares that it
# took, and every other cell,
# from the ECO's final database (ODB and BOXES in the environment)

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# A spare is taken when one of its data inputs (not the clock or scan pins)
# is on a net that no tie cell drives
proc taken_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 1
    }
  }
  return 0
}

proc write_box {out kind name box} {
  puts $out [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

write_box $out die - [$block getDieArea]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    write_box $out macro [$master getName] [$inst getBBox]
  } elseif {[regexp {^eco_(bank|engine|enq)} $name] || [string match {*u_engine.denials*} $name] ||
            [string match {*u_engine.urgent*} $name] ||
            ([string match spare_* $name] && ![string match *_tie $name] && [taken_spare $inst])} {
    write_box $out eco $name [$inst getBBox]
    incr added
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *TAPCELL* [$master getName]]} {
    write_box $out cell $name [$inst getBBox]
  }
}
close $out
if {$added == 0} {
  puts "FAIL: no ECO cell in $::env(ODB)"
  exit 1
}
puts "ECO cells: $added"

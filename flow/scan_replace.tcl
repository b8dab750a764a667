# Scan twins for every flop

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synthesis maps flops to DFFHQN and DFFLQN, whose scan twins SDFH and SDFL
# have the same QN output and drive strengths. Each flop's scan input takes
# its own QN until the chains are stitched, which loads QN as a chain will.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "No scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  } else {
    [$flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
utl::info FLW 911 "Scan replacement: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 912 "$plain flops have no scan twin"
}

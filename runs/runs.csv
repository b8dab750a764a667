run,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,instances,commit
synth_walk2,2026-12-23,synth,,,,,,11916.6,46952,uncommitted (RTL before 21508b9)
synth_walk4,2026-12-23,synth,,,,,,12274.0,49330,uncommitted (RTL before 21508b9)
synth_walk6,2026-12-23,synth,,,,,,13524.6,59555,uncommitted (RTL before 21508b9)
place_01,2026-12-23,place,-33.0,-234.9,,,,12915.9,48223,uncommitted (RTL before 21508b9)
place_02,2026-12-23,place,13.7,0.0,-3.2,,,12910.9,48136,uncommitted (RTL before 21508b9)
synth_03,2026-12-23,synth,,,,,,12711.5,53191,21508b9 with enq_unit.sv edited
place_03,2026-12-23,place,-34.3,-200.3,-3.5,,,13373.0,51838,21508b9 with enq_unit.sv edited
place_04,2026-12-23,place,4.4,0.0,,,,,48055,WALK_ENGINES=3 (this commit)

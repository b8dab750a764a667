run,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,instances,commit
synth_walk2,2026-12-23,synth,,,,,,11916.6,46952,uncommitted (RTL before 21508b9)
synth_walk4,2026-12-23,synth,,,,,,12274.0,49330,uncommitted (RTL before 21508b9)
synth_walk6,2026-12-23,synth,,,,,,13524.6,59555,uncommitted (RTL before 21508b9)
place_01,2026-12-23,place,-33.0,-234.9,,,,12915.9,48223,uncommitted (RTL before 21508b9)
place_02,2026-12-23,place,13.7,0.0,-3.2,,,12910.9,48136,uncommitted (RTL before 21508b9)
synth_03,2026-12-23,synth,,,,,,12711.5,53191,21508b9 with enq_unit.sv edited
place_03,2026-12-23,place,-34.3,-200.3,-3.5,,,13373.0,51838,21508b9 with enq_unit.sv edited
place_04,2026-12-23,place,4.4,0.0,,,,,48055,WALK_ENGINES=3 (this commit)
scan_05,2026-12-23,place,-9.9,-10.5,-2.3,,,12753.9,48071,uncommitted
cts_06,2026-12-23,cts,0.1,0.0,14.9,,,13128.7,52046,uncommitted
grt_07,2026-12-23,grt,0.8,0.0,12.6,0,,13139.9,52178,uncommitted
route_08,2026-12-23,drt (stopped at pass 13),,,,0,73,,52178,uncommitted
run_09,2026-12-23,place,-9.9,-10.4,-2.3,,,12849.0,48372,ba270b0
run_09,2026-12-23,cts,0.1,0.0,14.9,,,13223.4,52342,ba270b0
run_09,2026-12-23,grt,-8.3,-14.6,14.8,0,,13242.3,52577,ba270b0
run_09,2026-12-23,final,4.6,0.0,-7.2,0,0,13242.3,52577,ba270b0
run_11,2026-12-24,synth,,,,,,,49365,aac2505
run_11,2026-12-24,place,-62.1,-673.7,,,,12858,,aac2505
run_11,2026-12-24,cts,2.5,0.0,14.8,,,13108,,aac2505
run_11,2026-12-24,grt,1.2,0.0,,0,,13359,,aac2505
run_11,2026-12-24,final,-1.8,-2.7,3.5,0,0,13359,52638,aac2505
run_12,2026-12-24,place,-63.0,,,,,12859,,7d4b7c7
run_12,2026-12-24,cts,13.8,0.0,14.7,,,13111,,7d4b7c7
run_12,2026-12-24,grt,10.0,0.0,,0,,13357,,7d4b7c7
run_12,2026-12-24,final,8.4,0.0,5.6,0,0,13357,52524,7d4b7c7 with the ECO fix of the next commit
run_13,2026-12-24,cts,11.3,,13.3,,,13111,,365b9e3
run_13,2026-12-24,grt,17.2,0.0,,0,,13355,,365b9e3
run_13,2026-12-24,final,14.5,0.0,9.1,0,0,13356,52518,2284ce1
release_1_0,2026-12-24,final,14.5,0.0,9.1,0,0,,52505,76f4f79 clean build (base)
eco_02,2026-12-24,eco-patch,-128.6,,10.3,,0,,,c3fe753 routed patch before the setup repair
eco_02,2026-12-24,final,0.016,0.0,8.7,,0,,52602,c3fe753 ECO revision (scan shift fails; R29)
eco_02,2026-12-24,eco-patch,-118.9,,9.5,,0,,,0acae84 routed patch with the scan fix before the setup repair (make signoff)
release_1_0,2026-12-25,final,1.2,0.0,9.1,,0,,52605,fbe89ff clean build (ECO revision)
release_1_0,2026-12-25,final,14.5,0.0,9.1,,0,,52505,169fe77 make signoff from an empty build (base)
release_1_0,2026-12-25,final,1.2,0.0,9.1,,0,,52605,169fe77 make signoff from an empty build (ECO revision)
release_1_0_1,2026-12-25,final,14.5,0.0,9.1,,0,,52505,deda312 make signoff with the base stages skipped by their keys (base)
release_1_0_1,2026-12-25,final,1.2,0.0,9.1,,0,,52605,deda312 make signoff with the base stages skipped by their keys (ECO revision)
eco_03_trial1,2026-12-25,eco_trial,-111.5,-321.7,7.3,,0,,,e75eaa7
eco_03_trial2,2026-12-25,eco_trial,-33.3,-259.4,9.4,,0,,,8903aa3
base_spares_04,2026-12-25,route,3.9,,1.1,,0,,,8903aa3 without hook gates; flow estimate after the routed repair
eco_04,2026-12-25,eco_route,,,,,1,,,c314f2a metal-only; router crashed on write-back with clock nets held
base_11,2026-12-26,final,5.1,0.0,3.2,0,0,6923.1,,2ffb46b make base from an empty build; signoff record at ecd1420 (hold from signoff)
eco_05_attempt2,2026-12-26,eco_route,-34.5,-1898.8,9.7,,0,,,f3846a7 metal-only on base_11; flow estimate from extraction
eco_05_attempt3,2026-12-26,eco_route,-2.3,-2.3,9.8,,0,,,1f05970 metal-only on base_11; flow estimate from extraction
eco_05_attempt4,2026-12-26,final,4.8,0.0,3.2,,0,6923.1,,08e393a metal-only on base_11; signoff record (hold from signoff)
release_1_1,2026-12-26,final,5.1,0.0,3.2,,0,6923.1,53520,fdf9e31 make signoff from an empty build (base)
release_1_1,2026-12-26,final,4.8,0.0,3.2,,0,6923.1,53520,fdf9e31 make signoff from an empty build (ECO revision; metal-only)
base_11_at_1176,2026-12-26,final,-68.9,-13936.3,10.0,,,,,fdf9e31 base 1.1's routed database timed at 1.176 ns (flow/timing_classes.tcl; flow extraction)
trial_850_place,2026-12-26,place,-27.0,-236.1,-2.3,,,,,5a1fe4f flow at 1.176 ns (variant trial1; placement parasitics)
trial_850_grt,2026-12-26,grt,7.1,0.0,10.3,0,,,,5a1fe4f flow at 1.176 ns (variant trial1; global-route parasitics)
trial_850_final,2026-12-26,final,4.0,0.0,8.6,,0,,53880,5a1fe4f flow at 1.176 ns with the routed repair of ac49d5f; signoff timing only (hold from signoff)
trial_850_eco,2026-12-26,route,4.1,0.0,6.4,,4,,,ac49d5f metal-only change on the trial base at 1.176 ns; 4 M2 shorts (flow extraction)
base_1_2_grt,2026-12-26,grt,31.8,0.0,22.0,0,,,56836,ac49d5f base 1.2 at 1.176 ns (global-route parasitics; hold from the repair)
base_1_2,2026-12-26,final,19.9,0.0,9.6,,0,7175.3,56838,e96c9a9 base 1.2; signoff record at 1.176 ns (wishram_850; +93.9 ps under wishram)
eco_1_2,2026-12-26,final,20.7,0.0,9.5,,0,7175.3,56838,8b2a4c9 metal-only ECO on base 1.2; signoff record at 1.176 ns (wishram_eco_850; +94.7 ps under wishram_eco)
release_1_2_base,2026-12-26,final,19.9,0.0,9.6,,0,7175.3,56838,5e273b9 release run from an empty build; signoff --release at 1.176 ns (wishram_850; +93.9 ps under wishram)
release_1_2_eco,2026-12-26,final,20.7,0.0,9.5,,0,7175.3,56838,5e273b9 release run from an empty build; signoff --release at 1.176 ns (wishram_eco_850; +94.7 ps under wishram_eco)
urgent_trial,2026-12-26,eco,21.0,0.0,9.8,,0,7175.3,56838,2861b09 URGENT_EN metal-only on the ECO revision of release 1.2; urgent-report at 1.176 ns (+95.0 ps at 1.25 ns)
release_1_3_first_base,2026-12-27,final,19.9,0.0,9.6,,0,7175.3,56838,f457474 release run from an empty build (exit 2: check-base-unchanged on the SPEF date line); signoff --release at 1.176 ns (wishram_850; +93.9 ps under wishram); MD5 sums of release 1.2's base
release_1_3_first_eco,2026-12-27,final,21.0,0.0,9.4,,0,7175.3,56838,f457474 release run from an empty build (exit 2: check-base-unchanged on the SPEF date line); signoff --release at 1.176 ns (wishram_eco_850; +95.0 ps under wishram_eco); URGENT_EN on the ECO revision of release 1.2
release_1_3_base,2026-12-27,final,19.9,0.0,9.6,,0,7175.3,56838,5b1987c release run from an empty build (exit 0); signoff --release at 1.176 ns (wishram_850; +93.9 ps under wishram); MD5 sums of release 1.2's base
release_1_3_eco,2026-12-27,final,21.0,0.0,9.4,,0,7175.3,56838,5b1987c release run from an empty build (exit 0); signoff --release at 1.176 ns (wishram_eco_850; +95.0 ps under wishram_eco); URGENT_EN on the ECO revision of release 1.2
release_1_3_1_base,2026-12-27,final,19.9,0.0,9.6,,0,7175.3,56838,48ded91 release run from an empty build (started at fe46db8; exit 0); signoff --release at 1.176 ns (wishram_850; +93.9 ps under wishram); MD5 sums of release 1.2's base
release_1_3_1_eco,2026-12-27,final,21.0,0.0,9.4,,0,7175.3,56838,48ded91 release run from an empty build (started at fe46db8; exit 0); signoff --release at 1.176 ns (wishram_eco_850; +95.0 ps under wishram_eco); MD5 sums of release 1.3's ECO revision

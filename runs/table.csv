run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,note
first_synthesis,synth,-99.0,-24294.6,,,,18779,2645,ideal clocks before repair; protocol units empty; 1 of 6 SRAMs kept
first_synthesis,synth,-101.5,-21895.4,,,,18858,2565,SRAMs kept; ideal clocks before repair
first_synthesis,floorplan,,,,,,18858,2697,refused: the tag and replay macros do not fit below the banks
first_synthesis,place,34.4,0.0,5.7,,,20542,3231,trial outline at 40% start; estimated wires; ideal clocks
first_layout,floorplan,,,,,,27344,4188,refused at aspect 1.4: replay macro does not fit below the banks
first_layout,floorplan,,,,,,27344,4188,aspect 1.38 and replay macro on the south edge; 54.0% start
first_layout,final,36.6,0.0,7.5,31,0,33854,5337,first pass; grid vias of 20 rows and M8 pitch 24 um
first_layout,signoff,43.5,,7.6,,,33854,5337,first pass; drc fails M6.W.2 (78) and V7.M7.EN.1 (21); IR drop 5.18% VDD and 4.57% VSS
first_layout,final,17.4,0.0,7.6,7,0,33928,5340,grid vias of 7 rows; M8 pitch 24 um; sign-off drc slack and electrical pass
first_layout,place,11.5,0.0,-4.6,,,29446,4879,grid vias of 7 rows and M8 pitch 8 um; estimated wires; ideal clocks
first_layout,cts,10.8,0.0,6.7,,,32091,5202,estimated wires; tree on M5 of BUFx12f
first_layout,groute,31.5,0.0,7.5,21,,32795,5265,overflow is edges over the derated capacity; none over real tracks
first_layout,route,37.2,0.0,7.7,,0,32795,5265,extracted
first_layout,eco,37.2,0.0,7.7,,0,33421,5311,extracted; 626 hold buffers; 1287 nets rerouted
first_layout,final,37.2,0.0,7.7,,0,33421,5311,extracted; filled; GDS and views written
first_layout,signoff,44.8,,7.8,,0,33421,5311,placement macros grid routing lvs slack electrical drc power and ir pass; IR drop 2.18% VDD and 2.09% VSS
counter_gating,place,24.9,0.0,-5.7,,,29238,,estimated wires; ideal clocks
counter_gating,cts,22.1,0.0,5.1,,,,,estimated wires
counter_gating,groute,6.4,0.0,5.3,17,,32281,,overflow is edges over the derated capacity; none over real tracks
counter_gating,route,11.5,0.0,4.7,,0,,,extracted
counter_gating,eco,11.5,0.0,8.2,,0,,,extracted
counter_gating,final,11.5,0.0,8.2,,0,33937,,extracted; filled; GDS and views written
outline_54,floorplan,,,,,,27054,4696,scan flops before sizing; taps measured in a trial pass; core 166.8 x 119.1 um; 54.0% start; die 20484 um2
outline_54,place,23.1,0.0,-5.5,,,29203,4963,estimated wires; ideal clocks; repair to zero
outline_54,groute,11.7,0.0,7.6,9,,33367,5378,overflow is edges over the derated capacity
outline_54,final,10.8,0.0,7.7,,0,34281,5445,extracted; sign-off slack +16.3 ps setup and +8.1 ps hold
setup_margin,place,35.4,0.0,-5.5,,,29133,4957,repair to 30 ps; estimated wires; ideal clocks
setup_margin,groute,43.5,0.0,7.1,8,,33278,5391,overflow is edges over the derated capacity
setup_margin,final,47.9,0.0,7.6,,0,34160,5458,extracted; sign-off slack +54.1 ps setup and +7.5 ps hold
lane_guides,place,34.3,0.0,-4.7,,,28936,4954,lanes and tree guided in global placement
lane_guides,groute,40.0,0.0,5.1,6,,,,overflow is edges over the derated capacity
lane_guides,final,46.1,0.0,8.2,,0,33428,5390,extracted; sign-off electrical fails: axi_arready on logic
port_nets,cts,23.0,0.0,5.0,,,31839,5260,port nets dont_touch from placement on
port_nets,groute,40.2,0.0,5.3,6,,32602,5328,overflow is edges over the derated capacity
port_nets,final,42.1,0.0,7.1,,0,33508,5396,extracted
release,signoff,48.7,,6.9,,0,33508,5306,clean make signoff of d43aa95 (layout of 9ba1ce3); SIGNOFF OPEN with 28 passed; mutants open
eco_trial,route,-80.7,-264.0,-59.1,,0,,,first ECO trial: new clock gate drove its 32 flops with a 341 ps slew; scan enables on arbitrary scan_en nets
eco_trial,eco,35.2,0.0,8.3,,0,,,second trial: hold repair on released nets padded 515 shift paths (642 buffers); not kept
eco_busy_cycles,route,-50.2,-118.6,7.1,,0,33740,5426,ECO patch and incremental route of 1dfed3d; misses on the new counter's increment
eco_busy_cycles,eco,33.3,0.0,7.1,,0,33742,5426,repair of the new cells only; 2 cells added; extracted
eco_busy_cycles,signoff,45.5,,6.9,,0,33742,5337,full sign-off of the ECO layout of 1dfed3d; 28 passed; mutants open
release_1_1,signoff,45.5,,6.9,,0,33742,5337,clean make signoff of 1f3d6dd: 1.0 OPEN (28 passed) and 1.1 ECO OPEN (29 passed); both layouts byte-identical to the working build
grade_start,place,23.0,0.0,-4.8,,,30308,,1.1 RTL at 833 ps with the 1.x settings; ideal clocks; synthesized with all flavours (28220 cells)
grade_start,groute,22.8,0.0,6.9,10,,,,1.1 RTL at 833 ps with the 1.x settings; after repair
grade_start,signoff,32.7,,7.4,,0,,,1.1 RTL at 833 ps routed; full sign-off FAIL on mutants and record only
grade_rewrites,place,-10.8,-10.8,-5.0,,,29754,,seven units rewritten; ideal clocks before the tree
grade_rewrites,groute,10.1,0.0,6.9,9,,,,after repair
grade_rewrites,final,28.5,0.0,7.6,,0,34164,,flow's own view; register skew 60 ps against 53
grade_skew20,final,33.8,0.0,9.0,,0,,,tree skew bound 20 ps; register skew 68 ps; not taken
grade_bank_late,final,32.0,0.0,7.7,,0,,,bank macro clocks one buffer later; register skew 89 ps; not taken
grade_rewrites,signoff,29.7,,7.7,,0,34164,5360,full sign-off --record of the grade; 28 passed; mutants 24 of 30
release_2_0,signoff,29.7,,7.7,,0,34164,5360,clean make signoff of 1e6a3a6 (126 min 44 s; exit 0): 1.0 OPEN 28; 1.1 OPEN 29; 2.0 OPEN 29; all layouts byte-identical to the working build
spare_first,final,15.0,0.0,7.7,6,0,,,2.1 with 69 clusters at radius 14 um; recovery judged with scan_en free; replaced by the derived radius 12.5 um
spare_radius,final,11.0,0.0,7.7,9,0,,,80 clusters at 12.5 um; scan_en tree repair limited the flow's slack; sampling at 2 um left 0.1 um of radius margin
spare_sampled,final,15.1,0.0,7.7,14,0,,,87 clusters sampled at 1 um; recovery in the flow's view gave 0.354 mW at SS full load (over 0.35)
spare_judge_none,groute,38.5,,7.4,,,35678,,static leakage at SS 0.244 mW; scan_en held at 0
spare_judge_rvt_synthesis,groute,33.4,,8.2,7,,37902,,synthesis from RVT only: 30149 synthesized cells; static leakage 0.270 mW; not taken
spare_judge_recover_power,groute,20.7,,7.4,,,35677,,repairer's power recovery with other cells held: 0.240 mW; not taken
spare_judge_swap,groute,13.5,,7.4,,,35678,,scripted like-footprint swap stage: 0.175 mW; taken
spare_recovered,signoff,18.6,,7.2,14,0,36586,5688,full sign-off --record of 2.1; 27 passed; open mutants and constrained (tool); leakage 0.190 mW at SS full load
release_2_1,signoff,18.6,,7.2,14,0,36586,5688,clean make signoff of 75d7d66 (54 min 24 s) and ce18714 (61 min 42 s); exit 0: 1.0 OPEN 28; 1.1 OPEN 29; 2.0 OPEN 29; 2.1 OPEN 28; all layouts byte-identical to builds of 1e6a3a6 and 81dce7a
metal_hold_trial,final,,,-9.1,,,36586,,first 2.2 layout: FILL_ERROR flop's QN straight to the next spare flop's SI with its clock 44 ps earlier; layout tool's hold at FF; spare BUFx2 put between them
metal_pin_order,final,,,,,,36586,,first 2.2 views: LEF equal to 2.1's but for the order of the VDD and VSS pins; the splice now puts them last
metal_1200,route,,,,,0,36586,,183 changed nets routed on M2 to M5 around 37427 held nets (680044 shapes); 0 violations
metal_1200,final,-28.8,-4501.9,5.0,,0,36586,5688,layout tool's view with scan_en free as in 2.1; spare BUFx2 on the FILL_ERROR scan path; extracted
metal_1200,signoff,18.6,,4.9,,0,36586,5688,make signoff-metal of the layout built from 8962a1f; SIGNOFF FAIL with 28 passed; failed: mutants 25 of 30 and record (run without --record); constrained 19 of 19; nets_rerouted 183 of 184
metal_1200_record,signoff,18.6,,4.9,,0,36586,5688,signoff run --record on the same 2.2 layout with the pending rows of a7dff3d; SIGNOFF OPEN with 28 passed; mutants open (25 of 30)
release_2_2,signoff,18.6,,4.9,,0,36586,5688,clean make signoff of 01a4fe3 (66 min 11 s); exit 0: 1.0 OPEN 27; 1.1 OPEN 28; 2.0 OPEN 28; 2.1 OPEN 27; 2.2 OPEN 28 (lock not applicable in the clone); 1.0 to 2.1 byte-identical to the earlier clean runs and 2.2 to its record build
lines_first_synthesis,synth,,,,,,28975,4245,make lines-synth of 10a2d59 (256-line derivative); 7595 registers; synthesis estimate +2 ps at 943 ps
lines_trial_20_lanes,groute,40.6,0.0,8.7,22,,,,derivative at a 20 um channel with the lanes guided alone (10a2d59); route 0 violations; final +46.4 ps setup; +9.9 ps hold
lines_trial_24_lanes,groute,39.0,0.0,9.0,30,,,,derivative at a 24 um channel with the lanes guided alone (make lines-trial CHANNEL=24 of 10a2d59)
lines_trial_20_guided,groute,39.7,0.0,5.5,3,,,,derivative at 20 um with the select; row and lookup guides (d7ccf38); kept
lines_trial_24_guided,groute,42.0,0.0,7.9,26,,,,derivative at 24 um with the same guides (make lines-trial CHANNEL=24 of d7ccf38); 22 of 26 edges in the 13 um north-east strip
lines_first_pass,signoff,46.8,0.0,7.5,3,0,,,full signoff run of the f57efb1 layout; SIGNOFF FAIL with 27 passed; failed: clocks (92.2 ps slew at the tag select flop) and record
lines_second_pass,signoff,51.2,0.0,6.8,4,0,39856,6053,signoff run --record of the 00a949c layout (frozen RTL); SIGNOFF PASS with 28 passed; own checks: clocks open (register skew 76 ps against 64 ps); mutants 26 of 30
lines_skew_attempt1,final,51.0,0.0,6.8,4,,,,derivative with gated branches balanced at the clock step (working copy before 7dd6166); signoff --only slack; register skew 64.8 ps at SS against 64
lines_skew_attempt2,final,65.7,0.0,6.9,3,,,,attempt 1 with branch first-buffer sizes and ECO leaf sizing (working copy); register skew 61.4 ps; reg_clk leaves sized by mistake
lines_skew_attempt3,signoff,76.4,0.0,6.2,1,0,39812,6041,7dd6166 (layout unchanged at d9da2f9); signoff run --record: SIGNOFF PASS with 28 passed; register skew 61.3 ps at SS and 40.7 ps at FF against 64; own checks pass
release_3_0_clean,signoff,76.4,0.0,6.2,1,0,39812,6041,clean make signoff of 8228d2e (91 min 53 s; exit 0): 1.0 to 2.2 OPEN as listed and byte-identical; 3.0 SIGNOFF PASS with 28 passed and every own check passing; release 3.0 declared
compact_trial_pins_wide_26900,groute,51.4,0.0,7.9,24,,,,trial outline of 506 rows (26844 um2) with the source row pins over 64 um; skid buffer at the band top under bank 3; working tree after 33c9f09
compact_trial_pins_wide_26000,groute,42.3,0.0,7.2,23,,,,trial outline of 498 rows (26013 um2) with the source row pins over 64 um; chosen
compact_first_pass,signoff,58.7,0.0,10.3,23,0,,5975,498-row outline with the released grid (working tree after 9509f0b); signoff run --record: SIGNOFF PASS with 28 passed; IR 2.81/2.77%; own checks pass (skew 60 ps)
compact_grid,signoff,58.9,0.0,8.6,39,0,39444,5977,ec83853: tag macros' own M5 straps at 2.7 um and M9 straps at 12 um; signoff run --record: SIGNOFF PASS with 28 passed; IR 1.68/1.64%; own checks pass (skew 59 ps at SS)
release_4_0_clean,signoff,58.9,0.0,8.6,39,0,39444,5977,clean make signoff of d0490a8 (86 min 10 s; exit 0): 1.0 to 2.2 OPEN as listed; 1.0 to 3.0 byte-identical to 8228d2e; 3.0 and 4.0 SIGNOFF PASS with 28 passed and every own check passing; release 4.0 declared
compact_power_run1,final,13.6,0.0,10.6,22,0,,,"release 4.1 run 1 (working tree after 423f23a): spare clusters' clock nets unbuffered, leaves at the smallest size inside the gated registers' range, datapath recovery; 13.849 mW at TT (-4.5%)"
compact_power_run2,final,12.8,0.0,10.4,23,0,,,"release 4.1 run 2: every register-driving buffer within -14 to +8 ps of the mean, spare feeds; 13.426 mW (-7.4%), skew 63 ps at SS"
compact_power_run3,final,17.3,0.0,10.7,25,0,,,"release 4.1 run 3: every clock buffer from the root down; 13.148 mW (-9.3%), skew 61 ps"
compact_power_run4,final,11.0,0.0,9.7,18,0,,,"release 4.1 run 4: RVT twins ahead of LVT, ECO margin 15 ps; 13.105 mW (-9.6%), skew over 64 ps (fails)"
compact_power_run5,final,11.3,0.0,7.8,20,0,,,"release 4.1 run 5: spread bound of 24.5 ps over registers and SRAM clock pins; 13.138 mW (-9.4%), skew 62 ps; control strip 44.4 ps with ideal clocks (fails)"
compact_power_run6,final,-40.2,-60.9,7.9,20,0,,,"release 4.1 run 6: control strip paths made faster with ideal clocks in the ECO step; dropped"
compact_power_run7,final,11.7,0.0,6.7,15,0,39572,5909,"release 4.1 run 7 = layout of 75b23db: control strip held through the flow's repairs; 13.186 mW (-9.0%), skew 62 ps, strip 82.6 ps and miss path 95.2 ps with ideal clocks"
compact_power_signoff,signoff,21.4,0.0,7.4,15,0,39572,5909,"75b23db: signoff run --record: 27 passed, goals open (cell_power_mw 13.070 against 12.947 mW); IR 1.76/1.72%; own checks pass but power (open, listed); 31 fault cases detected"
release_4_1_clean,signoff,21.4,0.0,7.4,15,0,39572,5909,"clean make signoff of 30070dc (95 min 5 s; exit 0): 1.0 to 2.2 OPEN as listed, 3.0 and 4.0 PASS, 4.1 OPEN (goals: cell power 13.070 against 12.947 mW); 1.0 to 4.0 byte-identical to d0490a8, 4.1 to 75b23db; release 4.1 declared"
repairs_1_0,final,58.5,0.0,7.7,2,0,34399,5393,"clean make signoff of 57d5df9: release 1.0; sign-off OPEN, setup SS func 64.8 ps, shift 254.2 ps"
repairs_1_1,final,43.0,0.0,7.6,7,0,34029,5365,"clean make signoff of 57d5df9: release 1.1, a layout of its own; sign-off OPEN, setup SS func 44.9 ps, shift 308.5 ps"
repairs_2_0,final,48.5,0.0,7.9,7,0,34583,5407,"clean make signoff of 57d5df9: release 2.0; sign-off OPEN, setup SS func 54.2 ps, shift 169.9 ps"
repairs_2_1,final,-74.5,-9781.1,6.8,11,0,36339,5644,"clean make signoff of 57d5df9: release 2.1; flow setup is scan_en into RVT test enables in the flow's own view; sign-off OPEN, setup SS func 17.9 ps, shift 193.6 ps"
repairs_2_2,final,-27.8,-646.1,8.2,6,0,38450,5874,"clean make signoff of 57d5df9: release 2.2, a layout of its own; flow setup as 2.1's; sign-off OPEN, setup SS func 18.5 ps, shift 219.3 ps"
repairs_3_0,final,60.1,0.0,7.3,2,0,39895,6042,"clean make signoff of 57d5df9: release 3.0; sign-off OPEN, setup SS func 67.4 ps, shift 265.2 ps"
repairs_4_0,final,50.1,0.0,8.7,20,0,39260,5971,"clean make signoff of 57d5df9: release 4.0; sign-off OPEN, setup SS func 56.2 ps, shift 258.4 ps"
repairs_4_1,final,7.3,0.0,8.1,18,0,39300,5888,"clean make signoff of 57d5df9: release 4.1; sign-off OPEN, setup SS func 18.5 ps, shift 259.7 ps"

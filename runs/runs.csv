run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_trial_synthesis,5a90290,synthesis,-39.0,-1137.3,,,,11823.0,"57,943 cells, 12,263 flip-flops, 3.1% SLVT; slack by ideal clocks and fanout wires, no repair"
02_trial_placement,b386a85,placement,-800.7,-819.3,-14.6,0,,13194.8,"62,645 cells; +53.9 ps with scan paths left out; chain 1 ended on a clk_sys flip-flop"
03_scan_order,aed6036,placement,57.2,0.0,-14.8,0,,13194.7,"chains end on clk_core; lockup latches joined to the supplies; global route +44.3 ps"
04_clock_tree,67b780a,clock tree,2.3,0.0,5.8,,,13683.4,"builder's tree from the west pin kept over a hand-built trunk; memory clock pins on buffers of their own; 3,755 hold buffers at a 5 ps margin; capture row within 9 ps of the mean"
05_route,d4cf82b,route,8.0,0.0,4.7,0,0,13860.1,"after the synchronizer pairing of 382e292; 20% of tracks held back; nothing left to repair on extracted wires in either mode"
06_signoff_quick,d4cf82b,sign-off,8.9,0.0,4.3,,,,"slack, electrical, clocks, sdc, constrained and exceptions passed; port registers 8.0 ps from the mean; typical clock slew 24.0 ps"
07_supply_pins,2f26b14,sign-off,10.6,0.0,4.3,0,0,13858.7,"36 supply pins of the memory clock buffers joined to the grid; quick sign-off passed again, and placement, macros, grid, routing, drc and lvs passed"
08_signoff_base,313d9f8,sign-off,10.6,0.0,4.3,0,0,13858.7,"SIGNOFF PASS, 28 checks; IR drop 0.98 %; power 98.5 mW; own checks pass; recorded into runs/signoff.csv"
09_narrow_first,2a8aa2d,global route,-0.2,-0.2,1.2,2,,13735.4,"narrow outline, frozen netlist; stopped at the routing gate on 2 M2 gcell edges in tile 3 where the tap broadcast crosses the filters; placement spread its cells against the full track capacity"
09_narrow_route,bbd32df,route,42.2,0.0,3.9,0,0,13818.8,"placement holds back the routing stage's 20% of every layer; 0 overflow and +6.9 ps on global routes; nothing left to repair on extracted wires; 67,877 cells, 59.7 %"
09_narrow_signoff_quick,bbd32df,sign-off,45.7,0.0,3.4,,0,13818.8,"slack, electrical, clocks, sdc, constrained, exceptions, placement, macros, grid and routing passed; port registers 8.5 ps from the mean; typical clock slew 24.1 ps; pin comparison with the base passed"
10_base_place_reserve,bbd32df,sign-off,28.2,0.0,5.7,0,0,13810.6,"base again with the placement reserve; flow +24.0 ps routed; the same ten checks of the quick sign-off passed; typical clock slew 31.0 ps; full sign-off of run 08 is for the earlier layout"
11_signoff_narrow,bbd32df,sign-off,45.7,0.0,3.4,0,0,13818.8,"SIGNOFF PASS, 28 checks; IR drop 0.97 %; power 99.3 mW; own checks pass; narrow outline 207.792 x 112.050 um core"
11_signoff_base,25ef82e,sign-off,28.2,0.0,5.7,0,0,13810.6,"SIGNOFF PASS, 28 checks; IR drop 0.98 %; power 98.0 mW; own checks pass; pin comparison with the narrow revision passes"
12_release_base,3c7b4c5,sign-off,28.2,0.0,5.7,0,0,13810.6,"release 1.0: SIGNOFF PASS with the release bars, 29 checks incl. record; own checks and clock tree slew pass (57.9 ps worst of 75); DRC draws of seeds 2 and 3 pass, 126 of 276 windows"
12_release_narrow,3c7b4c5,sign-off,45.7,0.0,3.4,0,0,13818.8,"release 1.0: SIGNOFF PASS with the release bars, 29 checks incl. record; own checks and clock tree slew pass (56.1 ps worst of 75); DRC draws pass, 120 of 264 windows; pin comparison passes"
13_release_1_1_base,41508a0,sign-off,28.2,0.0,5.5,0,0,13846.3,"release 1.1: over-limit interrupt ECO on the routed 1.0 layout, 288 cells added, none moved, removed or resized, 389 nets rerouted; SIGNOFF PASS with the release bars, 30 checks incl. frozen and record; own checks, equivalence and pins against 1.0 pass"
13_release_1_1_narrow,41508a0,sign-off,44.7,0.0,3.4,0,0,13853.8,"release 1.1: ECO as for base, 276 cells added, none moved, removed or resized, 405 nets rerouted; SIGNOFF PASS with the release bars, 30 checks; own checks, equivalence, pins against 1.0 and against the base 1.1 revision pass"
14_speed_grade_trial,a6d001e,placement,7.8,0.0,-14.9,0,,10003.7,"release 2.0 trial: 1.1 RTL at 833.3 ps in the base outline, 63,574 cells; +25.9 ps after the tree; global route one edge over the reserve, stopped"
14_speed_grade_v3,adbb8b8,final,31.6,0.0,6.0,0,0,10605.6,"release 2.0: memory clock pins three levels above their leaf, tap valid branches at the port, density 0.58, routing reserve 15 % (M4 10 %); the flow's own figures"
15_release_2_0,6917083,sign-off,33.2,0.0,5.8,0,0,13882.7,"release 2.0: the 1.2 GHz speed grade of 1.1 in the base outline, every pin as in 1.1 base; SIGNOFF PASS with the release bars, 29 checks incl. record; own checks, equivalence, clock tree slew (57.6 ps worst of 75) and DRC draws of seeds 2 and 3 (130 of 276 windows) pass; 108.9 mW, IR 1.09 %"
16_narrow_start,6b3566b,final,8.3,0.0,5.6,0,0,10657.5,"release 2.1 start: the 2.0 flow in the narrow outline with the 2.0 reserve of 15 % (M4 10 %); capture gates 97 to 121 ps before the mean, 1,344 hold buffers at the capture stage; the flow's own figures"
16_narrow_x10,baff5d1,final,19.7,0.0,5.8,0,0,10613.0,"release 2.1 first sign-off run: per-tap capture fences, gates hung by target, configuration registers padded by four sites, 20 % reserve; SIGNOFF PASS but chains 5.5 % apart and memory clock buffers at 133 ps of transition in the own checks"
16_narrow_z3,e5a7a21,final,18.4,0.0,6.3,0,0,10594.7,"release 2.1 flow: per-tap capture fences, gates at their flip-flops' centre, root buffers below gates taken out where they drive leaf buffers, memory buffers within 40 um, chains balanced, padding six sites, 20 % reserve; the flow's own figures"
17_release_2_1,4fe9001,sign-off,24.7,0.0,6.0,0,0,10594.7,"release 2.1: the 1.2 GHz speed grade in the narrow outline, every pin as in 1.1 narrow; SIGNOFF PASS with the release bars, 29 checks incl. record, for all six configurations in 3 h 35 min; own checks, equivalence, clock tree slew (53.7 ps worst of 75), DRC draws and the DRC stand-in on every undrawn window pass; 108.0 mW, IR 1.04 %"
18_spares_s1,c9b2e71,cts,,,,,,,"spares created after the 2.1 global placement, 39 clusters, 1,170 spares; capture gates of taps 5 to 7 left driving four leaf buffers, 150.9 ps of clock transition on 14 pins"
18_spares_s2,c9b2e71,route,,,,1,,,"root buffer kept where it drives more than one leaf; 1 edge over the 20 % reserve after repair, stopped"
18_spares_s3,c9b2e71,final,21.7,0.0,5.4,0,0,10750.5,"broadcast clusters in every other tile's middle; spare check found a point 35.1 um from a full cluster at the east edge; the flow's own figures"
18_spares_s4,c9b2e71,route,,,,1,,,"capture row to the east edge; 1 edge over the reserve at the first global route, stopped; the re-run flow dropped"
18_spares_i1,7ecdc35,route,,,,,,,"spares inserted into the routed 2.1 database; 3 spare pins with no access point under held 2.1 wires (DRT-0073)"
18_spares_i2,60977ad,sign-off,27.3,0.0,5.8,0,0,10738.7,"2.1 nets over new cells routed again (1,163); 1,195 spares in 40 clusters, 1.71 % of the logic cells, reach 28.2 um; record run SIGNOFF PASS, 29 checks; 108.2 mW, IR 1.04 %"
18_metal_m2,7ecdc35,final,21.4,0.0,5.9,0,0,10738.7,"metal-only change on the spare-cell layout, 35 spares, 66 nets; BLOCK_ID edit wrong (review X1), proof of another netlist (X2); the flow's own figures"
18_metal_m4,93221cc,sign-off,26.9,0.0,5.8,0,0,10738.7,"decode nets proven, bit 12 gate held under the select, previous-edge bits reset; 51 spares, 95 nets rerouted of 95 touched, 0 cells added, removed, resized or moved, base layers equal, 12 masks M2-M7 and V1-V6; record run SIGNOFF PASS, 29 checks; over-limit +67.2 ps"
19_release_2_2,aa08f25,sign-off,26.9,0.0,5.8,0,0,10738.7,"release 2.2: make signoff from a clean checkout in 1 h 45 min; six earlier layouts byte-identical to their releases; SIGNOFF PASS with the release bars and the record check (30 checks) for the spare-cell layout and the metal-only change, final DEFs identical to the record runs; own checks, equivalence, spare check, nets rerouted 95 of 95, base layers equal, DRC stand-in pass on both; CI 44 min"
20_gates_a1,154a37a,final,4.8,0.0,5.7,0,0,10848.7,"trial copy: ICGx1 memory clock gates at the pins in place of the 2.1 buffers; 309 ps of clock transition at the pins, memory clocks 48 to 101 ps after the mean (slow), 318 hold buffers at memory inputs, 72,005 cells"
20_gates_a2,154a37a,final,20.4,0.0,5.8,0,0,10654.5,"trial copy: ICGx1 and a BUFx12f at each pin; memory clocks -37 to +19 ps, 205 hold buffers on memory chains (2.1: 125)"
20_gates_a3,154a37a,route,7.9,,,1,,,"trial copy: ICGx5 at each pin; 1 gcell edge over the reserve at global route, stopped"
20_gates_a4,154a37a,final,24.2,0.0,4.7,0,0,10738.7,"trial copy: ICGx8DC at each pin; 31 clock pins over the 75 ps limit (106 ps at the gate inputs)"
20_gates_a6,154a37a,final,25.1,0.0,6.0,0,0,10682.2,"trial copy: gates beside the tree buffer that drives the 2.1 feed net, BUFx12f at each pin; memory clocks -74 to -18 ps, 97 hold buffers on memory chains, bank loop +25.5 ps, 9 gate pins at 80 ps"
20_gates_a7,154a37a,final,24.2,0.0,5.9,0,0,10663.7,"trial copy: reach 60 um and feed drivers upsized to BUFx24; memory clocks -123 to -55 ps, bank loop +67.1 ps, 54 hold buffers on memory chains, no clock pin over the limit"
20_merge_a8,c8deef5,route,15.7,,-2.9,3,,,"one write per run of updates; 3 gcell edges over the reserve at y = 50 to 53 um at global route, stopped"
20_merge_a9,c8deef5,final,31.9,0.0,5.2,0,0,10659.3,"trial copy at density 0.56 (padding 8 at 0.58 alike): routed, but one capture gate's root buffer taken out by the 2.1 rule, ICGx1 driving four leaf buffers at 148 ps"
20_merge_a10,319032c,final,23.2,0.0,4.7,0,0,10634.1,"density 0.56, capture gates' root buffers kept; memory clocks -77 to -55 ps, bank loop +58.4 ps, gate enables +55.4 ps, 16 hold buffers on memory chains; the flow's own figures"
20_record,e9d0588,sign-off,33.0,0.0,3.9,0,0,10779.7,"low-power revision, record run: SIGNOFF PASS, 28 checks; 56.2 mW on the workload run (2.2: 108.2), 62.9 mW in the traffic window (2.2: 113.0); memory clock shares equal the model's count on all 18 pins; memory clocks -78 to -52 ps, bank loop +58.5 ps, 16 hold buffers on memory inputs; IR 0.31 %, 0.35 %; tap +61.0, over-limit +69.0 ps"
21_release_2_3,47a4629,sign-off,33.0,0.0,3.9,0,0,10779.7,"release 2.3: make signoff from a clean checkout in 1 h 40 min; eight earlier layouts byte-identical to their releases; SIGNOFF PASS with the release bars and the record check (29 checks), final DEF identical to the record run; own checks, equivalence, spare check, memory timing, bank and record benches with their bad inputs, pins, clock shares, window power 62.9 mW, DRC stand-in pass on 141 windows; CI 48 min"
22_base_a1,b954935,cts,,,,,,,"2.3 flow in the base outline at density 0.58 with a reach check on the memory gates: stopped at the tree, the stamp memory's gates 70.2 um from its pin"
22_base_a2,b954935,route,17.6,0.0,,4,,,"nearest leaf whose feed stands within 60 um (stamp memory took its second); after the tree +3.8 ps setup, +5.3 ps hold, 7 clock pins over 75 ps; 4 gcell edges over the 20 % reserve in the middles of tiles 4 and 5, stopped"
22_base_a3,b954935,route,19.3,0.0,,1,,,"2.0 reserve of 15 %, 10 % on M4: 1 gcell edge over at (130.2, 55.0) um, stopped"
22_base_a4,f151024,final,19.4,0.0,5.8,0,0,10629.8,"density 0.56: routed with no violation; the flow's own figures; memory clocks -115 to -31 ps (slow), bank loop +66.9 ps, 5 hold buffers on memory chains, worst clock tree pin 55.9 ps"
22_record,eaf42ca,sign-off,24.5,0.0,1.5,0,0,10778.4,"base revision, record run: SIGNOFF PASS, 28 checks; 56.6 mW on the workload run; memory clock shares equal the model's count on all 18 pins; memory clocks -117 to -33 ps, bank loop +66.6 ps, 5 hold buffers on memory chains; IR 0.37 %, 0.45 %; tap +24.5, over-limit +103.1 ps, port skew 15.5 ps; 1,220 spares (1.74 %)"
23_release_2_4,49c86d3,sign-off,24.5,0.0,1.5,0,0,10778.4,"release 2.4: make signoff from a clean checkout in 1 h 33 min; nine earlier layouts byte-identical to their releases; SIGNOFF PASS with the release bars, the five gating faults caught and the record check (30 checks), final DEF identical to the record run; digest, equivalence, own checks, floorplan and spare checks, memory timing, benches with their bad inputs, both pin comparisons, clock shares, window power 63.3 mW, DRC stand-in pass on 147 windows; CI 61 min"
24_views,504cc66,views,,,,,,,"hand-off views of 1.1 base and narrow, 2.4 and 2.3: two builds of the 2.4 views byte for byte equal; 55.7 MB committed; sign-off rebuilt 20 of 20 on each layout; model against flat within 3.2 ps optimistic and 2.4 ps pessimistic on every checked port of the four layouts in both modes at three corners, 106 ports a mode and corner not checked with their reason; abstracts 7 of 7 rules; all bad inputs fail; over-limit margin in the model 22 to 51 ps below sign-off's"
25_release_2_5,f064e9d,sign-off,,,,,,,"release 2.5: make signoff from a clean checkout in 3 h 55 min; ten earlier layouts byte-identical to their releases, the 80 committed view files rebuilt equal; SIGNOFF PASS with the release bars for 1.1 base and narrow, 2.4 and 2.3, each with rebuilt 20 of 20 and record 17 of 17, the 2.4 gating faults 5 of 5; model against flat within 3.2 ps on every checked port, abstracts 7 of 7 rules, all bad inputs fail; DRC stand-ins pass on all four; CI 85 min"
26_ready_eco,4ed4b01,ECO,,,,,0,,"release 2.6: the AXI ready repair by ECO on 1.1 base and narrow, 2.4 and 2.3: one register, nine gates and one repair buffer each, no start cell moved, router violations 0; flow setup +23.96, +42.08, +13.76 and +21.96 ps, hold +5.62, +3.89, +2.32 and +5.09 ps; final netlists equivalent to the repaired RTL; own checks pass; handoff-check 13,718 of 13,718 on each, worst 3.2 ps optimistic and 2.6 ps pessimistic"
26_release_run_a2f231a,a2f231a,sign-off,,,,,,,"make signoff from a clean checkout: 12 of 12 layouts as digested, views rebuilt equal, handoff-check passed on all four; stopped after the grid check failed on 2.4 (filler supply pins on no net) and the electrical check on 1.1 base (ready ports driven by logic), both fixed in the ECO script"
26_release_2_6,fe5da49,sign-off,,,,,,,"release 2.6: make signoff from a clean checkout in 3 h 56 min; 12 of 12 final DEFs byte-identical to their digests (eight earlier layouts, four repaired); SIGNOFF PASS with the release bars for 1.1 base and narrow, 2.3 (31 checks) and 2.4 (32, gating faults 5 of 5), each with rebuilt 20 of 20 and record 17 of 17; equivalence, own checks, floorplan, spare rule and pins against the replaced layouts pass on all four; handoff-check 13,718 of 13,718 each with all bad inputs failing; DRC draws and stand-ins pass on all four; CI 58 min at 98fe38e"
27_ready_latch_eco,5a09d8c,ECO,,,,,0,,"release 2.7: the AXI ready latch by ECO on 1.1 base and narrow, 2.4 and 2.3: one latch (DHLx1) and nine gates each, no repair cell, no start cell moved, router violations 0; flow hold +5.61, +3.89, +2.32 and +4.51 ps; through the latch to the ready pins +477.1, +395.6, +279.8 and +219.4 ps setup (slow), latch D hold at its closing edge +98.6, +143.8, +113.0 and +144.9 ps (fast); on 2.4 and 2.3 the router also moved 37 and 49 untouched nets (10 and 13 clock nets); final netlists equivalent to the repaired RTL; handoff-check 13,718 of 13,718 on each with the three readies noted as up to 9.7 ps pessimistic"
27_ready_latch_record,2535fa4,sign-off,,,,,,,"release 2.7: sign-off of 1.1 base with the release bars failed only the record check (setup slack 0 at the borrowing latch against 28.2 ps recorded, 284 excepted endpoints against 288); the figures of the four layouts were then recorded again with --record --only at fc81a93, committed in 774a2cf"
27_release_2_7,774a2cf,sign-off,,,,,,,"release 2.7: make signoff from a clean checkout in 3 h 35 min, exit 0; 12 of 12 final DEFs byte-identical to their digests (eight earlier layouts, four with the ready latch); SIGNOFF PASS with the release bars for 1.1 base and narrow, 2.3 (31 checks) and 2.4 (32, gating faults 5 of 5), each with rebuilt 20 of 20 and record 17 of 17; worst setup not ending at the latch +28.2, +45.7, +22.6 and +33.0 ps, hold +5.5, +3.4, +1.5 and +4.0 ps; equivalence, own checks, floorplan, spare rule and pins against the replaced layouts pass on all four; handoff-check 13,718 of 13,718 each with all bad inputs failing; DRC draws and stand-ins pass on all four; CI 51 min at ee50243"

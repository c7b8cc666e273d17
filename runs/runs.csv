run,date,commit,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (tracks),DRC count,area (um2),note
bank-01,2026-12-21,d72b257+,llc_bank,global placement,-195.5,-10876,1.3,,,14615 synthesized,"first synthesis: 14,240 cells, 3,800 registers, 0% SLVT; write-buffer drain to check macros through the encoder"
bank-02,2026-12-21,7617fc2+,llc_bank,global placement,15.8,0,20.8,,,14737 synthesized,"core margin keeps M1/M2 rails off the edge; channels held no rows"
bank-03,2026-12-21,7617fc2+,llc_bank,global placement,-303.9,-767.9,23.1,,,,"channel rows restored; output port registers placed far from their pins"
bank-04,2026-12-21,7617fc2+,llc_bank,global placement,24.3,0,20.5,,,15779,"port registers held in a 12 um band at the pin edge"
bank-05,2026-12-21,571c953+,llc_bank,global route,-384.4,-56144,20.6,8253,,15792,"14,833 cells, 4,058 registers, 0% SLVT; die 244.51 x 118.80 um; placed WNS -17.4; south band short of horizontal tracks"
bank-06,2026-12-21,571c953+,llc_bank,global route,-512.0,-89684,20.5,4668,,15795,"placement density 0.60, routability-driven; placed WNS -5.7; read select fan-out to the output registers"
bank-07,2026-12-21,270d060+,llc_bank,global route,-405.6,-61396,17.8,5829,,15770,"14,855 cells, 4,058 registers; placed WNS +8.5, TNS 0; equivalence proved, early sign-off and floorplan check clean"
top-01,2026-12-21,0b628d4+,llc_slice,global placement,-268.4,-72090,26.7,,,,"first top: 20,163 cells, 7,467 registers; reset ports lacked input delays; chains of 1,060 over the 1,000 limit"
top-02,2026-12-21,571c953+,llc_slice,global route,-985.8,-267658,26.7,29073,,,"placed WNS -609.3; mesh pins over the whole middle third crowd the south band"
top-03,2026-12-21,571c953+,llc_slice,global route,-495.4,-191859,28.2,22298,,127949,"mesh pins over the middle region; placed WNS -382.1; die 1126.33 x 143.10 um"
top-04,2026-12-21,270d060+,llc_slice,global placement,-384.7,-65329,27.3,,,127889,"20,200 cells, 7,468 registers, 0% SLVT; bank views from bank-07; worst paths: the response select in u_mesh_tx, u_mesh_tx headers to the replay counters in u_issue, the BX command to u_bank3; chains of 1,060 still over the limit"
bank-08,2026-12-21,1d1bc9c+,llc_bank,global placement,48.1,0,20.6,42265,,,"routing channels of 11.34 um without rows; die 229.39 x 125.28 um, south band 40.7 um; global route at 25% capacity cut: WNS -303.2"
bank-09,2026-12-21,1d1bc9c+,llc_bank,global placement,9.9,0,17.8,9,,15706,"bit slices fenced under the pairs; global route overflow 31130 at 25% cut, 9 at none (WNS -275.6); 48% start: 407, 44%: 32 at 25% cut"
bank-10,2026-12-21,1d1bc9c+,llc_bank,global route,-299.2,-4848.4,-0.1,315,,16299,"14969 cells synthesized, 26075 after repair, 9.0% SLVT; SRAM clock branch; after the tree WNS -40.6 hold 15.0, 3495 hold buffers; drain select to pair 3 write data fails"
bank-11,2026-12-21,1d1bc9c+,llc_bank,detailed route,,,,315,39367,16299,"scripts of the later stages tried by hand on bank-10: router stops after 9 rounds; fillers and GDS merge run; extraction refuses 6026 faults"
top-05,2026-12-21,1d1bc9c+,llc_slice,global route,-717.0,-113560,28.2,26102,,127097,"22630 cells, 8719 registers, 4.1% SLVT; bank views from bank-10's global route; die 1065.85 x 149.58 um; placed WNS -338.2 TNS -24357; 25% cut: 162405 over, WNS -379.0"
top-06,2026-12-21,5ca3a3c+,llc_slice,global placement,-277.2,-844.7,27.9,,,,"top-05 netlist and bank-10 views; 3198 bank nets estimated and routed on M6-M7, wires bounded to 150 um at placement; -338.2 / -24357 before on the same netlist"
top-07,2026-12-21,5ca3a3c+,llc_slice,clock tree,-84.6,-199.5,14.5,,,,"top-05 netlist; register tree alone, a trunk to each bank, 8 pad and 8 delay buffers: bank registers at 551-565 ps, top registers 557 ps late; the tree builder's own tree -215.2 with 7908 hold buffers; design repair after the tree buffered 54487 nets"
bank-12,2026-12-21,5ca3a3c+,llc_bank,detailed route,-16.9,-27.0,15.0,1138,60742,16461,"new RTL: one write bus, per-pair drain select and write register; 14948 cells, 4697 registers synthesized; placed +43.8, after the tree +41.8; 5.0% SLVT; overflow 493 before repair; router stops after 10 rounds; extraction refused, final timing on global routes +14.4 / hold +10.0"
top-08,2026-12-21,330c732+,llc_slice,detailed route,-497.9,-130644.1,-45.3,10122,762794,128192,"new RTL, 23179 cells synthesized; bank-12 views (insertion 325 ps slow, 148 fast); placed -169.6 / -3195; after the tree +39.2 / hold +14.7; 6.5% SLVT at global route; request entries crowd the south band at u_bank1; router stops after its first pass, 70% of the violations on M6 and M7; final timing on global routes -461.2"
bank-13,2026-12-21,b88d29b,llc_bank,detailed route,3.2,0.0,7.4,9,34164,16265,"frozen RTL; scan chains ordered by tree leaf, SRAM repair cells at the channel mouths, band keep-outs, hold margin 6 ps on the routes; placed +46.8, after the tree +54.3; overflow 0 before repair; 2,204 + about 1,130 hold buffers; router stops after 8 rounds; extraction refused, final timing on global routes +43.7 / hold +6.9"
top-09,2026-12-21,643ae88,llc_slice,detailed route,-299.3,-5520.5,-7.7,105,308404,127811,"frozen RTL, 23,576 cells synthesized; bank-13 views; rows beside the tag macros and none north of the banks, scan pin pockets, M6-M7 for far banks only, 4-row supply stacks, two more repair rounds after legalization; placed +3.0 / 0, after the tree +14.9 / hold +14.7; 522,513 violations after mending; final timing on global routes -339.4 / hold +12.8"
bank-14,2026-12-21,e9c9d55,llc_bank,detailed route,21.0,0.0,7.3,6,28271,,"the flow of bank-13 from an empty build folder on a new machine, identical on 4 and 8 threads; placed +46.8, after the tree +54.3; 29,000 violations after mending; final timing +33.0 / hold +8.9; whole sign-off: setup +33.4 ps, hold +0.017 ps, only routing, drc, lvs and electrical fail"
top-10,2026-12-21,e9c9d55+,llc_slice,detailed route,-528.5,-41730.8,-323.9,89,311943,,"top-09's flow with M9 straps at 8 um, bank-14 views; placed +26.4, after the tree +23.7 / hold +14.1; request-entry clock leaves up to 90 um from their band (230 ps of slew at TT); 544,878 violations after mending; final -558.1 / hold -148.5"
top-11,2026-12-21,e9c9d55+,llc_slice,detailed route,-24.8,-24.8,10.1,1208,309684,,"trials from the tree on: band leaves moved into their band, then sizing-only setup repair on the routes (full repair on the same placement: -64.2 / hold -162.9, 5,890 tracks); placed +3.0, after the tree +57.0; 543,054 violations after mending; final -39.3 / hold +13.6"
bank-15,2026-12-21,50bc2c5,llc_bank,detailed route,4.4,0.0,6.2,6,34188,16327,"a buffer on each scan output; placed +46.8, after the tree +54.0 / hold +14.7; 35,225 violations after mending; final timing -17.7 / hold +8.7 on the unfinished route"
top-12,2026-12-21,50bc2c5,llc_slice,detailed route,-202.8,-2791.1,13.2,135,308139,127788,"final layout of signoff-03 with bank-15 views; placed +37.7, after the tree +21.1 / hold +14.6; worst on the routes: fill_data_west to u_bank0 and req_data[53] into the six request entries; 535,708 violations after mending; final -247.8 / hold +14.1"
bank-16,2026-12-21,50bc2c5+,llc_bank,detailed route,11.9,0.0,12.7,0,2970,,"core_utilization 0.48 only (die 226.80 x 140.40 um), outside the specification's 53% rule; placed +60.1, after the tree +52.5; the router levels off near 3,000 violations at pair 3's channel mouth also with four times the time; at 0.44 (die 224.64 x 155.52 um): overflow 0, +31.6 / hold +6.3, 2,913 violations"
top-13,2026-12-22,b788b87+,llc_slice,global route,-88.6,,15.1,1619,,,"south port band limited to the middle region and 8 um of pin overhang, 144.30 x 18.63 um for 1,593 um2 of registers at 0.6; placed -57.9 (top-12 +37.7); 18.5% of the die above what the detailed route can fill; not taken"
top-14,2026-12-22,b788b87+,llc_slice,detailed route,-39.9,-66.2,-9.3,1,218471,127916,"middle_density 0.2: middle region 179.71 um, die 1,118.556 x 149.580 um; placed +2.6, after the tree +37.7 / hold +14.9; 390,331 violations after mending, at the middle region's edges beside the near banks' pins; not taken"
top-15,2026-12-22,b788b87+,llc_slice,detailed route,-88.7,-402.0,3.6,36099,218731,,"top-14 with a global-route adjustment of 0.3: the shortage near the middle region's edges below y = 30 um; 381,392 violations after mending; not taken"
top-16,2026-12-22,b788b87+,llc_slice,detailed route,-99.2,-7264.3,9.4,69693,547635,,"top-15 with the south band of top-13 (195.71 x 13.77 um); placed -134.5; not taken"
top-17,2026-12-22,ce1c7eb+,llc_slice,detailed route,10.6,0.0,15.1,5295,166683,,"middle region 179.71 um; ports feeding several registers keep only their buffers in the band (request entries placed freely); global route at 70% of the tracks; placed -20.7, after the tree +54.1 / hold +14.8; 295,214 violations at the end; not taken alone"
top-18,2026-12-22,ce1c7eb+,llc_slice,detailed route,1.6,0.0,15.0,6949,175084,,"top-17 with the fill registers and their inverters held at their near bank's pins through global placement; placed +44.2, after the tree +36.8; 325,853 at the end"
top-19,2026-12-22,ce1c7eb+,llc_slice,detailed route,28.4,0.0,15.0,2518,4552,,"top-18 with one BUFx12f at the middle region's edge on each far-bank net but the clock and scan nets (2,112), the wire beyond left whole; placed +81.9, after the tree +38.9 / hold +15.0; 9 violations at the end, where the tag rows abut"
top-20,2026-12-22,ce1c7eb+,llc_slice,detailed route,7.8,0.0,15.2,3631,3926,,"top-19 at the frozen 128.30 um middle region with the tag rows 1.104 um apart; placed +105.0; 88 violations at the end, all at the register file's pins; a 2.16 um keep-out beside them changed nothing; a 1.152 um gap gave 148"
top-21,2026-12-22,1906ce3,llc_slice,detailed route,17.9,0.0,15.2,2820,4221,127290,"top-19 with the tag rows 1.152 um apart at 179.71 um, die 1,118.556 x 149.580 um; placed +149.8, after the tree +28.1 / hold +15.0; 0 violations at the end; extracted +61.8 / hold +6.2"
top-22,2026-12-22,1906ce3+,llc_slice,detailed route,16.8,0.0,15.0,2806,,,"top-21 with the M5-to-M8 via stacks at a 78 nm cut pitch (V6 spacing in signoff-04); the grid moved the placement: placed +80.7, after the tree +14.5 / hold +14.7; 0 violations; extracted +56.2 / hold -3.5 at the register file's write address"
top-23,2026-12-22,c464c74+,llc_slice,detailed route,23.6,0.0,15.1,2631,,,"top-21 with the M5 straps at 2.7 um in place of 5.4 um; placed +149.9; 0 violations; extracted +67.2 / hold -12.3; sign-off ir alone, with the banks drawing no power: VDD 2.86%, VSS 2.00% (top-21 the same way: 4.41% and 3.49%); not taken"
top-24,2026-12-22,2dacbfd,llc_slice,detailed route,16.8,0.0,24.3,2761,4122,127808,"top-22 with 25 ps of hold margin on the routes (15 at the tree); placed +80.7, after the tree +14.5 / hold +14.7; 0 violations at the end; extracted +54.1 / hold +5.2; final layout of signoff-05"
ir-01,2026-12-22,33c255e,llc_slice,own drop analysis,,,,,,,"top-24 with each bank's 83.87 mW spread over its 42 M5 pins (one tap every 2 um): banks' pins 1.73% VDD and 2.15% VSS, top worst 5.24% and 4.26% at the register file; banks at one node 6.77% and 4.95%, none 5.18% and 4.23%"
bank-17,2026-12-22,62869df+,llc_bank,detailed route,15.1,0.0,13.2,6,3,28732,"pins beside a 56.13 um south band, no pin strip, check column facing west across a 6.37 um channel, port band 17.83 um; placed +71.4; 3 markers on fixed metal (macros 20 nm apart, the check column's joint)"
bank-18,2026-12-22,62869df+,llc_bank,final,48.0,0.0,6.3,6,0,28738,"bank-17 with 0.1 um between back-to-back macros and 0.144 um in the check column; placed +79.6; 0 violations; extracted +61.9 / hold -26.9 at the SRAM write data (one spine: SRAMs 43 ps apart at FF)"
bank-19,2026-12-22,62869df+,llc_bank,final,25.5,0.0,11.9,6,0,28738,"bank-18 with each SRAM mouth tapped on its own and the repair on the extracted routes (864 cells, 0 violations); extracted +33.7 / hold +6.9; bank skew 56.6 ps SS, 62.1 ps FF"
bank-20,2026-12-22,62869df+,llc_bank,detailed route,25.2,0.0,9.7,6,44,28738,"bank-19 with the macros upside down (R180, MX), clock pins at the mouths; 44 violations at the port band's west edge; not taken"
bank-21,2026-12-22,ef10249,llc_bank,final,-3.4,-3.4,12.3,6,0,28738,"bank-19 with a BUFx4 in front of each mouth and the repair on the routes only on a miss (1,053 cells, 0 violations); extracted +22.7 / hold +5.5; bank skew 45.9 ps SS, 48.2 ps FF"
ir-02,2026-12-22,7f2fb50,llc_slice,own drop analysis,,,,,,,"grid of the middle region on a fresh floorplan and placement, top cells' power spread by area: memories' own M5 straps at 2.7 um with 16-row stacks and M8 at 2.0 um give VDD 0.88% and VSS 2.06% at u_bank3's outer edge (1.91% at the register file), from 3.41% and 3.35%; M6 tracks over each near bank 167 to 169, M7 142 unchanged"
bank-22,2026-12-22,ef10249+,llc_bank,final,33.8,0.0,6.1,6,0,28738,"bank-21 with 20 fF on every output in place of 64 fF (the far position now drives a stub to the channel repeater); placed +97.4; repair on the routes 1,034 cells, 0 violations; extracted +32.9 / hold +11.1; RT flags +70.7; bank skew 40.1 ps SS, 55.9 ps FF"
bank-23,2026-12-22,420088e+,llc_bank,final,37.4,0.0,9.0,6,41,28738,"bank-22 with 15% of the slew limit in hand in every design repair and a design repair on the extracted routes; the incremental route kept 41 violations at pair 3's mouth; not taken"
bank-24,2026-12-22,420088e+,llc_bank,final,37.4,0.0,9.0,6,9,28738,"bank-23 with two more rounds of the incremental route on the nets its markers name (41, 3, 9); not taken"
bank-25,2026-12-22,61b01e2,llc_bank,final,,,,6,0,28738,"bank-22 flow with the reroute rounds and no design repair on the extracted routes; 0 violations; sign-off: LVS, DRC, routing, slack pass; 31 pins over the slew limit (0.341 ns)"
top-25,2026-12-22,a0261aa,llc_slice,detailed route,15.4,0.0,24.3,3553,115,,"new top for bank-22: 10 um channels with a repeater column, far-bank lanes 0.1 um apart on M6, middle 259.6 um, memories' own grid; 115 violations at the register file's pin edge"
top-31,2026-12-22,810e6e2,llc_slice,detailed route,27.4,0.0,19.8,687,270,,"top-25 to top-30 tried the memory grid's halo, the register file off a strap pair, a soft keep-out and its pins on M5 tracks; 87 to 280 violations, all at the register file's west pin edge; not signed off"
bank-26,2026-12-22,7a5181d,llc_bank,final,,,,,0,28738,"bank-25 flow with the scan enable's case lifted in design repair; repair on the routes timed bare wires (before: +48.7 / -0.5), 687 cells; flow's extraction: 3 nets over the slew limit, 375.9 ps worst (hold buffers on 154 um)"
bank-27,2026-12-22,7a5181d+,llc_bank,final,,,,,0,28738,"bank-26 with the design repair on the routes; it found nothing, the same 3 nets; not taken"
bank-28,2026-12-22,7a5181d+,llc_bank,final,,,,,0,28738,"10% of the slew limit in hand in design repair, drivers within 15% sized on the routes (5); 1 net left at 343.7 ps; not taken"
bank-29,2026-12-22,7a5181d+,llc_bank,final,,,,,0,28738,"bank-28 with a second look after the route, which sized nothing: the extraction was never read by the timer; not taken"
bank-30,2026-12-22,b786e8e,llc_bank,final,44.8,0.0,4.4,,0,28738,"each extraction read back as SPEF: before +46.2 / -14.6, 19 drivers sized, 1,050 cells, second look 2; 0 violations; no slew miss on the flow's extraction"
top-32,2026-12-22,810e6e2+,llc_slice,detailed route,,,,607,583,,"top-31 rebuilt, with an M4 obstruction over the register file's strip; 583 violations at its pins (vias from M5 with M4 patches onto its rails)"
top-33,2026-12-22,ff62e29,llc_slice,detailed route,,,,,0,,"M5 obstruction over the register file's pins too, register file centred; 0 violations"
top-34,2026-12-22,7a5181d,llc_slice,final,,,,607,0,180600,"top-33 with bank-26; repair on the routes on bare wires; sign-off: LVS, routing, slack, IR (VDD 1.90%, VSS 1.11%) pass; 253 lane ends over 320 ps at SS (0.372 ns), 120 M6.W.2 markers on the memory stacks"
top-35,2026-12-22,b786e8e+,llc_slice,global route,,,,5734,,,"lanes on every second M6 track with a spacing rule; overflow into the south port band; stopped"
top-36,2026-12-22,b786e8e+,llc_slice,final,50.2,0.0,6.2,1067,0,,"lanes on every second M6 track without the rule, bank-30; 0 violations; lane ends 211.4 ps worst in OpenROAD's timer on the flow's extraction"
top-37,2026-12-22,d9c981c,llc_slice,final,78.3,0.0,14.8,1180,0,180600,"top-36 with seven-row memory stacks, main build; 0 violations; 262 cells on the routes; lane ends 210.4 ps worst on the flow's extraction"
top-38,2026-12-22,d9c981c+,llc_slice,final,,,,4873,0,,"lanes in pairs with the next M6 track obstructed over the near bank; the lanes detoured through M7 (median 84 um); 849 lane ends over 320 ps on the sign-off's extraction; not taken"
top-39,2026-12-22,d9c981c+,llc_slice,final,54.4,0.0,11.9,5817,0,,"lanes in threes with a spacing rule on every third; lanes through M7 (median 111 um), 1,446 lane ends over 320 ps on the flow's extraction (765.1 ps); not taken"
bank-31,2026-12-22,b786e8e,llc_bank,final,45.5,0.0,15.4,,0,28738,"sign-off of bank-30: hold -4.2 ps at FF on 2 SRAM data inputs (the sign-off's SRAM clock wires 8 ps slower); with 16 ps of hold in hand on the routes (bank-32): SIGNOFF PASS"
top-41,2026-12-22,b9ba064,llc_slice,final,58.8,0.0,5.3,1266,0,180600,"lanes two tracks apart, memory straps 0.216 um with seven-row stacks; sign-off: 108 lane ends over 320 ps at SS (0.363 ns), VDD drop 2.52% at an SRAM clock buffer under a tag row; slack, LVS, DRC, routing pass; flat skew 97.5 / 86.7 / 83.7 ps"
bank-32,2026-12-22,b9ba064,llc_bank,final,45.5,0.0,15.4,,0,28738,"bank-30 with 16 ps of hold in hand on the routes and the sizing skipping fixed cells and SRAM pins; 1,549 cells on the routes; sign-off PASS (signoff-07)"
top-42,2026-12-22,6d7f431,llc_slice,final,75.9,0.0,5.2,1234,0,180600,"top-41 with the core straps 0.27 um from the memories' north and south edges; sign-off OPEN on the lane slews and the banks' node IR drop (tool rows); flat skew 106.8 ps at SS"
eco-bank,2026-12-22,50eb774,llc_bank,eco,43.9,0.0,42.1,,0,28738,"kit update on bank-32: no banned cell, one BUFx4 for a slew miss, 2 nets routed again; sign-off PASS"
eco-top,2026-12-22,50eb774,llc_slice,eco,68.2,0.0,23.4,,0,180600,"kit update on top-42: one SLVT XOR swapped to LVT, 8 nets routed again; tag check cone 138.0 to 129.4 ps; sign-off OPEN on the same tool rows"
top-43,2026-12-22,aeadd4c+,llc_slice,final,40.6,0.0,8.8,1152,0,180600,"top-42 with one SRAM clock mouth a tag column and a 50 ps advance; flat skew 64.8 ps at SS; tag check cone 50.2 ps at sign-off (40.6 ps on the flow's extraction), under the 56 ps margin; sign-off stopped after slack, electrical and ir"
top-44,2026-12-22,a882232,llc_slice,final,71.2,0.0,9.5,1264,0,180600,"top-43 with repair to 60 ps of setup; tag check cone 147.3 ps; flat skew 68.7 / 74.1 / 78.9 ps, setup and hold met; sign-off OPEN on the lane slews (97 ends, 0.367 ns) and the banks' node IR drop (tool rows); IR-drop sum 2.20% / 1.31%"
eco-top-44,2026-12-22,a882232,llc_slice,eco,66.9,0.0,20.0,,0,180600,"kit update on top-44: 13 SLVT XOR and XNOR cells swapped to LVT, no repair, 38 nets routed again; tag check cone 130.4 to 132.9 ps; sign-off OPEN on the same tool rows (signoff-08)"
signoff-08,2026-12-22,d04c6f9,both,sign-off,27.0,0.0,12.4,,0,180600,"release run: make signoff from a clean clone of d04c6f9 (tag v1.0); bank and bank ECO SIGNOFF PASS, top and top ECO OPEN on the two tool rows; own checks pass; final DEFs equal bank-32, top-44 and their ECOs; figures are the top's sign-off slack"
mutants-01,2026-12-22,f8ad3dd,both,mutant check,,,,,,,"bench run write_buffer: bank mutants 13 and 26 caught (28 of 30, 18 of 20), 14 and 17 proved in functional mode; top 29 of 30, 18 of 20, survivor 93 open; bench, coverage and gate-level checks pass at both levels"
bank-33,2026-12-23,bb1991f+,llc_bank,final,59.7,0.0,7.7,,0,28738,"set_max_fanout 32 in both modes: synthesis 15,135 cells, 231 clock leaves of up to 32 registers; sign-off fanout items pass; every check passes but record (v1.0's figures)"
top-45,2026-12-23,bb1991f+,llc_slice,final,40.6,0.0,14.6,,0,180598,"top of the fanout limit on bank-33: 23,772 cells synthesized, 330 clock leaves; fanout items pass; sign-off open on the two tool rows (87 lane ends, 0.368 ns); flat skew 87.1 / 60.0 / 62.3 ps; tag check cone 159.3 ps; IR-drop sum 2.06% / 1.33%"
top-46,2026-12-23,bb1991f+,llc_slice,final,,,,,0,180598,"top-45 with a one-track spacing rule on every lane for the detailed route alone: 0 violations, median lane coupling 28.2 to 20.1 fF, but most lanes drawn as TAPER wires and the worst still 46.4 fF; not taken"
top-47,2026-12-23,bb1991f+,llc_slice,detailed route,,,,,9671,180598,"top-45 with the M6 track between planned lanes obstructed over each near bank for the detailed route alone: one track a lane, 9,671 violations (shorts between lanes); not taken"
signoff-09,2026-12-23,e78d51c,both,sign-off,40.6,0.0,14.6,,0,180598,"release run: make signoff from a clean clone of e78d51c (tag v1.0.1); bank and bank ECO SIGNOFF PASS, top and top ECO OPEN on the two tool rows; own checks pass but the lanes' doubled slew and glitch; every README figure matched; figures are the top's sign-off slack"
mutants-02,2026-12-23,e78d51c,both,mutant check,,,,,,,"default draw: bank 28 of 30 / 18 of 20, top 29 / 18; --seed 2: bank 29 / 17, top 30 / 19; every survivor proved but bank 12 and top 93; a bench run aimed at bank 12 passed and did not catch it"
lanes-01,2026-12-23,51319bb,llc_slice,final,,,,,,180598,"glitch timing on signoff-09's top: functional lanes clear their capture windows by 48.4 ps (setup, SS, coupling doubled) and 36.3 ps (hold, FF, coupling removed); the two scan_en lanes not judged"
drc-02,2026-12-23,e78d51c,llc_slice,DRC draws,,,,,0,180598,"draws of the sign-off DRC windows on the release layouts: pre-ECO seeds 1 and 2 (725 of 1,870 with the sign-off run), ECO seed 2 (726 of 1,870 with drc-01's); no marker"
lanes-02a,2026-12-23,a0da3b1+,llc_slice,final,,,,2054,0,180598,"trial: shields between the far-bank lanes over the near banks, M6 adjusted 0.3 beside the banks: 1,739 tracks over on M6 where the shields end, 2,107 lanes step across tracks on M7, 1,347 lane ends over 320 ps (606.5 ps); not taken"
lanes-02b,2026-12-23,a0da3b1+,llc_slice,detailed route,,,,,4865,180598,"trial: every track beside the lanes' places closed by obstructions, with the lanes' own guides: 4,865 violations, 3,224 shorts on M6; not taken"
lanes-02c,2026-12-23,08f0406,llc_slice,final,35.8,0.0,14.5,70,0,180598,"trial: shielded lanes on M5-M6 with own guides and 45 spare places; flow's extraction: slew 0 / 3 lane ends over 320 ps (coupling as extracted / doubled), glitch 11 lanes over 25% of VDD; sign-off of this layout in run record lanes-02"
lanes-02d,2026-12-23,7830f7d,llc_slice,final,17.5,0.0,18.1,60,0,180598,"trial: lane buffers in the port bands' groups; slew 0 / 1 over 320 ps (320.8 ps), glitch 4 over 25% of VDD"
lanes-02e,2026-12-23,db77fc0,llc_slice,final,41.8,0.0,16.2,19,0,180598,"trial: tracks beyond the near bank's edges closed; slew 0 / 1 over 320 ps (331.9 ps), glitch 2 over 25% of VDD (36.1%)"
lanes-02f,2026-12-23,75da930,llc_slice,final,48.6,0.0,12.9,90,0,180598,"trial: untied tracks closed too; slew 1 / 5 over 320 ps (427.8 ps), glitch 1 over 25% of VDD (27.2%)"
lanes-02g,2026-12-23,75da930,llc_slice,glitch timing,,,,,,180598,"make check-lane-windows (checks of 01725ba) on the trial layout 75da930: passes; its one lane over the noise margin clears its capture windows by 314.2 ps (setup, SS) and 215.0 ps (hold, FF); no scan_en glitch over the margin"
top-48,2026-12-24,b6ce15d,llc_slice,final,57.5,0.0,11.3,,0,180598,"error FIFO reset taken from a register of each clock: 24,033 cells synthesized; sign-off figures recorded with --only (crossings, equiv, rtl, structure pass); electrical 101 lane ends over 0.32 ns (0.362 ns, tool row); ECO swapped 5 banned cells, +45.9 / +14.0 ps; tag check cone 79.0 ps on the kit update's extraction"
signoff-10,2026-12-24,be91ffa,both,sign-off,57.5,0.0,11.3,,0,180598,"release run: make signoff from a clean clone of be91ffa (tag v1.0.2); bank and bank ECO SIGNOFF PASS, top and top ECO OPEN on the two tool rows; own checks pass but the lanes' doubled slew and glitch and the glitch timing of the rst_n lanes of banks 0 and 3 (-143.2 ps at FF); 108 minutes; a first attempt on bf0c842 stopped after bank gatesim failed on the bench's power-on judging"
drc-03,2026-12-24,be91ffa,llc_slice,DRC draws,,,,,0,180598,"draws of the sign-off DRC windows on the layouts of release 1.0.2: seeds 1 and 2 before and after the ECO (717 of 1,870 each with the sign-off run); no marker"
top-49,2026-12-24,6cf769c,llc_slice,final,81.0,0.0,15.0,,0,180598,"room beside each far bank's rst_n lane (two empty lane places a side, 0.288 um M6 spacing rule) and BUFx24 lane buffers in three columns: neither rst_n lane coupled to any net, functional lanes' glitch timing clear (hold +66.7 ps at FF), doubled slew 111 lane ends over 320 ps (358.5 ps), glitch 1,996 lanes over 25% of VDD (53.6%); sign-off figures recorded with --only, electrical 89 lane ends over 0.32 ns (0.362 ns, tool row); ECO swapped 4 banned cells"
top-50,2026-12-24,6cf769c+,llc_slice,final,,,,,0,180598,"trial: top-49 with the same room beside both scan_en lanes: their glitch went, but 124 lane ends over 320 ps with the coupling doubled (422.8 ps at a lane stepping round the supply pads); not taken"
signoff-11,2026-12-24,6664cd1,both,sign-off,81.0,0.0,15.0,,0,180598,"release run of 1.0.3: make signoff from a clean clone of 6664cd1, 98 min; bank and bank ECO SIGNOFF PASS, top and top ECO OPEN on the two tool rows (electrical 89 / 108 lane ends, ir 7.22%); own checks pass but the lanes' doubled slew (111, 358.5 ps) and glitch (1,996, 53.6%) and the windows check on the two scan_en lanes, which it cannot judge; every functional lane clear, no glitch on the rst_n lanes; flat skew 73.5 / 76.6 / 81.5 ps"
drc-04,2026-12-24,6664cd1,llc_slice,drc draws,,,,,0,180598,"two further DRC draws of each top configuration on top-49 (seeds 1 and 2): 706 of 1,870 windows (37.8%) checked with the release run's draw, no marker"
tool-retry-01,2026-12-24,6664cd1,llc_slice,sign-off electrical and ir,,,,,,180598,"the two tool: rows tried again with signoff 1.6d (--only electrical,ir, -j 4, on the release clone of signoff-11): electrical 89 lane ends over 0.32 ns, 0.3616 ns (ECO 108, 0.3894 ns); ir 7.218% VDD, 4.554% VSS at u_bank0 (ECO 7.224%, 4.559%); the same as signoff-11, both rows stay open"

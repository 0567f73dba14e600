run,date,revision,stage reached,WNS ns,TNS ns,hold WNS ns,GR overflow,DRC count,cell area um2,note
001,2026-12-25,base,synthesis,,,,,,463000,first synthesis at DECODE_WIDTH 2; buffers sized down and width set to 1
002,2026-12-25,base,detailed placement,0.264,0.000,,,,429911,ideal clocks; placement density 0.70
002,2026-12-25,b,detailed placement,0.340,0.000,,31389,,428711,ideal clocks; global route of the placement overflows over the macro rows and CLUTs
003,2026-12-25,b,detailed placement,1.809,0.000,,40295,,425534,47% outline; read path in the edge channels; layer adjustments 0.45/0.35/0.10/0.10/0.0; overflow over the macros
004,2026-12-25,b,global placement (failed),,,,,,,partial blockages over channels and CLUT strips; GP stalled at 0.19 overflow; DPL-0036
004,2026-12-25,base,global placement (failed),,,,,,,same partial blockages in the base; DPL-0036
020,2026-12-25,base,global placement,,,,,,,idle power 11.4% of full load (was 18.6%) after holding the fetch arbiter's registers in idle
005,2026-12-25,b,clock tree (stock),-0.792,,-0.004,,,,stock tree on run 003's placement; insertion 7.530 ns and skew 1.963 ns at ss_100C_1v60
005,2026-12-25,b,clock tree (trunk),0.373,,0.150,,,,drawn trunk with branches to the plane gates; insertion 6.418 ns and skew 4.230 ns
006,2026-12-25,base,global route (stopped),0.198,0.000,0.150,28001,,495326,trunk tree; WNS and hold after the tree; global route stopped after 27 minutes; overflow from its report at iteration 25 (20000 markers shown)
007,2026-12-25,b,detailed placement,0.142,0.000,,47629,,432525,AXI channel without rows; overflow 25809 with adjustments 0.15/0.15/0/0/0; most of it on unbuilt clock nets over the macros
007,2026-12-25,b,clock tree (stock without dummy loads),-0.608,-6.355,0.129,,,494933,insertion 8.173 ns and skew 2.267 ns at ss_100C_1v60; band west of the CLUTs 78.5%
007,2026-12-25,b,global route estimate after the tree (stopped),,,,,,494933,did not converge in 42 minutes (313 iterations of clock-NDR relaxation); no overflow figure
021,2026-12-25,base,clock tree (whole sign-off),0.198,,0.150,,,495326,"whole signoff run on run 006's database: 12 checks pass; rtl, structure and grid fail for an older, scan-less database; the rest wait for routing"
022,2026-12-25,base,clock tree (stock),-6.500,-275.458,-0.966,,,604891,committed flow with scan; insertion 9.191 ns and skew 2.916 ns; band west of the CLUTs 81.1%
023,2026-12-25,base,clock tree (tries),-0.963,,,,,599974,tree settings and scan order on run 022's placement; root buffers at the clock pins; clkbuf_4 and clkbuf_8 leaves; chains ordered by clock arrival (try c4)
024,2026-12-25,base,global route (placement tries),-1.252,,,129450,,589206,routability mode off spreads cells; placement density 0.62 from here on; global route of p1 (0.65 with routability; 10 extra iterations) shows 95% of the derated track supply used
025,2026-12-25,base,global route,-0.697,,,107325,,,design-wide slew limit 1.5 ns saves 21641 um2 of placement buffers; stock incremental route stopped on overflow; antenna repair did not end
026,2026-12-25,base,synthesis,,,,,,395851,rtl check passes on the synthesized netlist with -nofsm -nordff (7 of 7 items); 45923 cells
027,2026-12-25,base,GDS and whole sign-off,-5.715,,-1.771,100565,88601,571813,committed flow at 8026c47; three detailed-route passes leave 54197 router violations and 63522 shorts; rtl passes; IR 1.63%; idle power 22.0%; clock 11.50 ns and 4.78 ns
027,2026-12-25,b,GDS and whole sign-off,-3.416,,-0.604,82939,79989,546120,same flow; two detailed-route passes leave 50543 router violations and 56932 shorts; IR 2.52%; clock 11.14 ns and 5.41 ns; SIGNOFF OPEN
028,2026-12-25,base,synthesis,,,,,,397037,RTL freeze moves to 972df87: banks with their own gates plus SRAMs and capture registers on clk_core; no inferred gate behind a plane gate (was 142); 46105 cells; bench 12 of 12 with lost_pixels 0; mutants 29 of 30 and 16 of 20
029,2026-12-25,b,global route estimate,-0.40,,,52881,,,second floorplan with the stock leaves below the drawn trunk; 553 signal nets across a macro
029,2026-12-25,b,global route estimate,0.22,,,39674,,,project's three leaf levels with L0 beside each driver; band 70.0% after the tree; clock 5.81 and 2.99 ns
029,2026-12-25,b,global route estimate,-1.44,,,54989,,,routability-driven placement: cells inflated by 47%; worse
029,2026-12-25,base,global route estimate,0.01,,,33221,,,as the second B attempt; band 65.7% after the tree; clock 5.15 and 2.26 ns
029,2026-12-25,b,global route estimate,0.23,,,16070,,,two driver rows beside each macro row for the SRAM input drivers; 214 nets across a macro
030,2026-12-25,b,global route estimate,-0.16,,,21346,,,RTL of run 028; band 70.9% after the tree; clock 5.32 and 2.51 ns; 231 nets across a macro
030,2026-12-25,base,global route estimate,-0.12,,,21466,,,RTL of run 028; band 67.1% after the tree; clock 5.46 and 2.53 ns; 264 nets across a macro
031,2026-12-25,base,GDS and whole sign-off,-5.946,,-5.081,22291,32311,542721,route with overflow allowed at 840dbf2; 35002 router violations and 13457 shorts; SIGNOFF OPEN with 22 passed; IR 1.24%; clock 12.28 ns and 8.70 ns with extraction; idle power 31.6%
031,2026-12-25,b,GDS and whole sign-off,-2.701,,-4.669,23351,32463,538655,route with overflow allowed at 840dbf2 (four threads); 33738 router violations and 14694 shorts; SIGNOFF OPEN with 22 passed; IR 1.48%
032,2026-12-25,b,clock tree,0.025,,-0.155,,,,trial: a clone of each inferred gate per 16 registers by place; clock 5.41 and 2.59 ns against 5.17 and 2.35 ns; not kept
033,2026-12-26,b,clock tree,-0.005,,-0.171,18042,,555567,trials 1 to 7 of geometric leaf levels with gate clones on run 031's placement; trial 5 kept: clock 3.81 and 0.80 ns placed (5.17 and 2.35 ns before); GR estimate 18042
033,2026-12-26,base,GDS and whole sign-off,-5.648,,-2.733,17510,27446,562675,trial 5 tree at e47590c with overflow allowed; 19409 router violations; SIGNOFF OPEN with 22 passed; func hold -0.38 ns; clock 6.08 and 2.10 ns with extraction; idle power 43.6%
033,2026-12-26,b,GDS and whole sign-off,-6.180,,-2.423,18662,30013,556629,trial 5 tree at e47590c with overflow allowed (four threads); 35033 router violations; SIGNOFF OPEN with 22 passed; func hold -0.20 ns; clock 4.75 and 0.95 ns with extraction; idle power 44.6%
034,2026-12-26,base,GDS and whole sign-off,-2.986,,-1.713,16993,26749,554532,leaf buffers sized for load and clk_apb and clk_pix balanced to the core clock at e63e499; 19865 router violations; SIGNOFF OPEN with 22 passed; shift hold 239 to 10 endpoints; clock 6.43 and 2.54 ns with extraction; idle power 41.7%
035,2026-12-26,base,GDS and whole sign-off,-2.552,,-0.690,17112,26836,555027,scan_in port buffers kept and shift-mode hold and removal repaired after the tree at ad20982; 19615 router violations; SIGNOFF OPEN with 22 passed; removal in shift and port buffers pass; clock 6.17 and 2.37 ns with extraction; idle power 41.5%
035,2026-12-26,b,GDS and whole sign-off,-3.414,,-0.810,20508,30945,551629,run 034's tree and run 035's tree-stage repair at ad20982 (four threads); 33985 router violations; SIGNOFF OPEN with 22 passed; removal in shift and port buffers pass; clock 5.39 and 1.36 ns with extraction; idle power 41.9%
036,2026-12-26,base,GDS and whole sign-off,-8.236,,-0.605,16810,26378,556107,port buffers moved beside their pins after the tree at 2a167d2; 34344 router violations; rst_pix_n pin 1.0 to 0.007 pF but recovery still -2.53 ns; not kept
037,2026-12-26,b,global route (trials),,,,15490,,,trials on run 035's placement: clock groups and scan-order bins kept on one side of the CLUT column's west edge 20508 to 19221; with met1 derated over the rows only 15490; met2 by region wrapped the router's capacity and was dropped
037,2026-12-26,base,GDS and whole sign-off,-3.719,,-0.565,13374,24045,555326,door-aware tree stage and met1 derated over the rows only at 90998ff; 19140 router violations; SIGNOFF OPEN with 22 passed; door nets 554 to 510; clock 5.93 and 2.23 ns with extraction; idle power 41.9%
037,2026-12-26,b,GDS and whole sign-off,-7.099,,-1.011,15490,26762,548945,same flow at 90998ff (four threads); 19295 router violations; SIGNOFF OPEN with 22 passed; recovery passes; door nets 577 to 504; clock 5.33 and 1.75 ns with extraction; idle power 41.4%
038,2026-12-26,base,ECO round and whole sign-off (not kept),-17.693,-506.3,-1.256,14947,25507,561681,ECO round on run 037's final database at 4c95ebf: repair against sign-off's parasitics then the block routed again; setup TNS 777 to 506 ns and slew pins 3540 to 2237 but 19370 router violations and rst_pix_n recovery -18.2 ns from a repair buffer sized for the old route; opt-in (ECO=1)
038,2026-12-26,b,ECO round and whole sign-off (not kept),-15.645,-288.6,-1.031,18665,32046,554703,same round at seven threads; setup TNS 669 to 289 ns but 35517 router violations against 19295; opt-in (ECO=1)
039,2026-12-26,base,GDS whole sign-off hand-off and own checks from a clean checkout,-3.719,,-0.565,13374,24045,555326,make signoff ROUTE_WITH_OVERFLOW=1 in a fresh clone of d05a093 with an empty build folder (both revisions side by side; 2 h 44 min); every sign-off and own-check figure equal to run 037's; GDS equal apart from timestamps; SIGNOFF OPEN with 21 passed (lock N/A outside the workspace)
039,2026-12-26,b,GDS whole sign-off hand-off and own checks from a clean checkout,-7.099,,-1.011,15490,26762,548945,same run (four threads); every figure equal to run 037's; SIGNOFF OPEN with 21 passed (lock N/A outside the workspace)
040,2026-12-27,base,global route (trial; not kept),,,,16029,,,"strip above CLUT 0 blocked for global placement only, to keep plane 0's pixel buffer west of the CLUT column: door nets 510 to 460 but wire length +2.6%, cells west of the edge +13,000 um2, overflow 13374 to 16029"
040,2026-12-27,b,global route (trial; not kept),,,,24538,,,"same trial: door nets 504 to 444, wire length +4.8%, overflow 15490 to 24538"
041,2026-12-27,base,global route (trial; not kept),0.006,,-0.273,24275,,,"netlist mapped with ABC's other script (ABC_AREA=0), slacks the flow's after the tree: 29,798 cells against 46,105 and 3.5% less area, but the outline shrinks with it; band density after the tree 71.2% to 73.4%, wire length +1.4%, overflow 13374 to 24275"
041,2026-12-27,b,global route (trial; not kept),-0.237,,-0.154,46137,,,"same trial: band density 74.9% to 77.7%, wire length +12.6%, overflow 15490 to 46137 (GRT-0113 capacity underflow in one tile)"
042,2026-12-27,base,GDS whole sign-off hand-off and own checks,-3.264,-165.1,-0.314,8887,20071,560932,"global routing stopped at its tenth extra iteration and antenna repair in five rounds; SIGNOFF OPEN with 22 passed; router violations 18779, recovery passes"
042,2026-12-27,b,GDS whole sign-off hand-off and own checks,-2.897,-113.0,-0.741,8653,17618,554388,"same run (four threads); SIGNOFF OPEN with 22 passed; router violations 18988"
043,2026-12-27,base,global route (trial; not yet in the flow),-0.070,,-0.123,8117,,,"north macros up by 0.94 um so that their read edges sit 0.8 um into their 6.9 um global-routing row; slacks the flow's after the tree; overflow 8887 to 8117, wire length -1.7%"
043,2026-12-27,b,global route (trial; not yet in the flow),0.142,,-0.196,7976,,,"same trial: overflow 8653 to 7976, wire length -0.2%"
044,2026-12-27,base,global route (stopped),,,,8117,,,"north read edges in the flow (ac485dd): run 043's figure exactly; stopped for the power-grid change"
044,2026-12-27,b,global route (stopped),,,,7976,,,"same run; power-grid trials on run 042's revision B after the tree with the grid rebuilt: baseline 9037, met4 and met5 at twice the pitch 6519 (drop estimate x1.75), met4 1.6 um at 54.28 um and met5 3.2 um at 54.4 um 6478 (x1.12), met4 3.2 um at 108.56 um and met5 3.2 um at 54.4 um 5983 (x1.13)"
045,2026-12-27,base,global route (stopped),,,,6097,,,"grid of met4 1.6 um at 54.28 um and met5 3.2 um at 54.4 um, north pins clear of both nets' straps (e5bb14b); stopped for the next grid"
045,2026-12-27,b,global route (stopped),,,,5850,,,"same run"
046,2026-12-27,base,detailed routing (stopped),,,,6026,,,"met4 straps 3.2 um at 108.56 um and met5 3.2 um at 54.4 um (68b658c); 14 north met4 pins within 0.3 um of the clock hole's own straps, so stopped"
046,2026-12-27,b,detailed routing (stopped),,,,5066,,,"same run"
047,2026-12-27,base,detailed routing (stopped),,,,5722,,,"north pins clear of the clock hole (ac025df); CI's grid check found the clock hole's VSS rails floating (met5 straps of the two nets 27.2 um apart), so stopped"
047,2026-12-27,b,detailed routing (stopped),,,,5872,,,"same run"
048,2026-12-27,base,GDS whole sign-off hand-off and own checks,-4.821,-320.7,-0.269,5541,7388,559629,"north read edges on the routing grid, met4 straps 3.2 um at 108.56 um and met5 pairs 3.2 um at 54.4 um, north pins clear of the straps (67dece4); SIGNOFF OPEN with 22 passed; router violations 14905, IR 1.69%"
048,2026-12-27,b,GDS whole sign-off hand-off and own checks,-3.339,-189.0,-0.893,5656,7560,558865,"same run (four threads); SIGNOFF OPEN with 22 passed; router violations 15822, IR 2.00%"
049,2026-12-27,b,global route (trials),,,,1212,,,"east column 110 um (441ef40): 1212; 150 um 1110; 130 um 753 (run 048 at 210 um: 5656); buffers at the channel feet on run 048's placement 6593 (b63fa1a, not kept); north row by its top edge with 110 um 961 (north channel vertical 211 to 31)"
049,2026-12-27,base,global route (trials),,,,1507,,,"east column 110 um: 1507; 150 um 3298 (run 048: 5541); channel-feet buffers 5754 (not kept); north row by its top edge 1555 (north channel vertical 206 to 26)"
050,2026-12-27,base,GDS whole sign-off hand-off and own checks,-5.905,-305.4,-0.146,1507,5443,551824,"east column 110 um (441ef40); SIGNOFF OPEN with 22 passed; router violations 13990, antenna nets 155, IR 1.73%"
050,2026-12-27,b,GDS whole sign-off hand-off and own checks,-4.357,-131.3,-1.331,1212,5442,550853,"same run (four threads); SIGNOFF OPEN with 22 passed; router violations 14035, antenna nets 150, IR 1.97%"
051,2026-12-27,b,GDS and sign-off routing antenna drc lvs (trials),,,,1212,4898,,"antenna repair on run 050's revision B after the tree: one round 3721 diodes, router violations 13380, antenna nets 396; no repair: 13086, DRC 4581, antenna nets 888 (five rounds, run 050: 14035, 5442, 150); repair kept at five rounds; detailed routing without the pass limit on run 050's revision B"
052,2026-12-27,base,GDS whole sign-off hand-off and own checks,-5.310,-61.5,-0.291,1555,5466,552014,"north row by its top edge (0d7307d, flow of 107f660); SIGNOFF OPEN with 22 passed; router violations 14134, antenna nets 213, IR 1.68%"
052,2026-12-27,b,GDS whole sign-off hand-off and own checks,-1.416,-474.2,-0.608,961,5507,546734,"same run (four threads); scan_out setup -2.144; SIGNOFF OPEN with 22 passed; router violations 14131, antenna nets 182, IR 1.97%"
053,2026-12-27,base,GDS whole sign-off hand-off and own checks,-5.344,-59.8,-0.290,1555,233,552014,"twenty detailed-route passes (89337d9); SIGNOFF OPEN with 22 passed; router violations 808 (run 052: 14134), shorts 33, LVS shorts 12, antenna nets 227, IR 1.68%"
053,2026-12-27,b,GDS whole sign-off hand-off and own checks,-1.420,-467.0,-0.590,961,228,546734,"same run (four threads); scan_out setup -2.149; SIGNOFF OPEN with 22 passed; router violations 675 (run 052: 14131), shorts 27, LVS shorts 12, antenna nets 204, IR 1.97%"
054,2026-12-27,b,ECO repair incremental global route and four detailed-route passes (trial),-1.962,-2.8,-0.189,1542,,,"ECO_ROUTE=incremental on run 052's revision B: timing is the ECO's own estimate before routing (before the repair -2.217 / -477.5); 440 cells added 289 resized; 1610 nets routed again; router 39108 / 24774 / 24243 / 9788 after four passes; not signed off"
055,2026-12-27,base,global route with the repair after it (trial),-0.081,-0.1,-0.199,1555,,,"SKIP_INCREMENTAL_REPAIR=0 on run 053's tree: global-route parasitics; setup before the repair -0.862; 344 buffers and 128 resized for 421 slew and 29 capacitance violations; overflow after the incremental routes not reported; not routed in detail"
055,2026-12-27,b,global route with the repair after it (trial),-0.948,-0.9,-0.094,961,,,"same trial (four threads); setup before the repair -1.091; 292 buffers and 100 resized for 382 slew and 10 capacitance violations; worst endpoint scan_out[7]"
054,2026-12-27,b,ECO repair and incremental global route; detailed route stopped (trial),-1.970,-2.8,-0.197,1725,,,"ECO_ROUTE=incremental on run 053's revision B at seven threads: before the repair -2.225 / -470.5; 444 cells added 285 resized; 1609 nets routed again; detailed route stopped in its first pass with DRT-1231 (u_regs/slot_table_register[22] SCE has no access point), not investigated"
056,2026-12-28,b,ECO round on run 053 through sign-off,-5.857,-70.8,-0.519,2796,307,550342,"make signoff ROUTE_WITH_OVERFLOW=1 ECO=1 at e40ff62 (seven threads): repair without gate cloning, legalization with neighbours within 20 um and 2 rows free, 147 far buffers removed, 136 far neighbours locked; 3799 nets routed again (GR overflow of those nets 2796); DRT-1231 once, freed and restarted; router 917 after pass 20; sign-off FAIL (parasitics: axi_rdata[20] open), router 871, shorts 45, antenna 256, slew pins 1473, cap 74; setup endpoints 771 -> 61; worst path through the round's split buffers"
056,2026-12-28,base,ECO round on run 053 through sign-off,-9.164,-98.6,-0.218,3905,381,555851,"same run (eight threads): 175 far buffers removed, 212 far neighbours locked; 3820 nets routed again (GR overflow of those nets 3905); router 1218 after pass 20 (3 h 22 min); sign-off OPEN, router 1163, shorts 99, antenna 281, slew pins 2169, cap 118, setup endpoints 69 -> 27; worst path and a -2.92 ns recovery miss on rst_pix_n through clkbuf_1 buffers of the round"
058,2026-12-28,b,global route after the tree (trial),,,,3293,,,"driver rows kept only over each macro's write pins (65 to 312 um from its west edge) on run 057's netlist at three threads: overflow 961 -> 3293, wire +3.2%; the port buffers and write drivers crowded into the kept span east of the AXI channel and their nets cross the second north macro (2686 vertical report entries); not kept"
059,2026-12-28,base,global route after the tree (trial),,,,1103,,,"met2 derated by 35% over the rows only, edges beside a macro kept off its tiles, on run 057's tree at three threads (the first route gives 1555 at three threads as at eight): overflow 1555 -> 1103, report entries over macros 1064 -> 495; in the flow from the next full build"
059,2026-12-28,b,global route after the tree (trial),-0.700,,-0.092,652,,,"same change on run 057's revision B: overflow 961 -> 652, entries over macros 702 -> 194; whole stage: setup after repair at GR parasitics -0.948 -> -0.700, diodes 6931 -> 6504, antenna nets left 43 -> 28; a region derate over whole row areas wrapped met2 to 86 million tracks"
057,2026-12-28,base,GDS whole sign-off hand-off and own checks,-1.501,,-0.452,1555,500,,"make signoff ROUTE_WITH_OVERFLOW=1 at 8e02066 on a new machine, repair after global routing on; func setup -1.297 (41 endpoints), scan_out -1.501; router 1462, shorts 59, antenna 222, LVS shorts 5, slew pins 2508; SIGNOFF OPEN with 22 passed; DRT 4 h 25 min beside trials"
057,2026-12-28,b,GDS whole sign-off hand-off and own checks,-1.123,,-0.743,961,246,550140,"same run (four threads): func setup -0.851 (22 endpoints), scan_out -1.123; router 705, shorts 31, antenna 201, LVS shorts 7, slew pins 2291; SIGNOFF OPEN with 22 passed"
061,2026-12-28,base,global route after the tree (trial),-0.197,,-0.158,682,,,"base CLUTs 110 um from the base's own east edge (84.64 um further east) on run 060's netlist at three threads: overflow 1103 -> 682, over CLUT 0 544 -> 148, strip 255 -> 64, band density 70.1% -> 69.3%; not kept because the architecture has both revisions share the macro positions"
062,2026-12-28,b,global route after the tree (trial),,,,732,,,"north ports' buffers and hold cells moved to the AXI channel's mouth before every legalization, on run 060's global placement at three threads: overflow 652 -> 732 (north edge channel 72 -> 23, band west of the CLUTs 158 -> 356); not kept"
063,2026-12-28,base,global route after the tree (trial),-0.871,,-0.158,580,,,"base band east of revision B's edge blocked during global placement only (run 060's floorplan, three threads): overflow 1103 -> 580, over CLUT 0 544 -> 76, strip 255 -> 29, density after tree 70.1% -> 69.8%, antenna nets left 77 -> 41; scan_out[6] -0.871 after the repair at GR; kept"
060,2026-12-28,base,detailed route (stopped after pass 15),,,,1103,,,"make signoff ROUTE_WITH_OVERFLOW=1 at 7b854e4 (met2 derated over the rows only) on run 057's trees: first GR 1555 -> 1103; repair at GR +0.025 ns; router own count 1279 after pass 15 (run 057: 1658), passes up to 50 min each; stopped as not converging, no sign-off"
060,2026-12-28,b,GDS whole sign-off hand-off and own checks,-0.951,,-0.432,652,7,549153,"same run (four threads): first GR 961 -> 652; DRT 2 h 45 min, router own count 74 (725); sign-off router 73, shorts 7, DRC 7, antenna 219, LVS shorts 3, func setup -0.720 (70 endpoints), scan_out -0.951, shift removal passes; clock 4.59/1.15 ns, clock-tree slew 1960 pins, density 73.9%/76.1%, idle 40.8%; SIGNOFF OPEN with 22 passed"
064,2026-12-28,base,global route after the tree,-0.871,,-0.158,580,,,"make flow-grt at e77a6c5 at the flow's eight threads on run 060's build: run 063's figures again (580 overflow, 41 antenna nets left at GR, scan_out[6] -0.871 after the repair); revision B's placement and tree rebuilt at four threads gave bit-identical databases, so its global route, route and final stages stayed up to date"
065,2026-12-28,b,global route after the tree (trial),-0.139,,-0.078,551,,,"north input pins' port buffers and hold cells moved to the AXI channel's mouth before every legalization (four threads): overflow 652 -> 551, north edge channel 72 -> under 26, band west of the CLUTs 158 -> 207, antenna nets left 28 -> 55"
065,2026-12-28,base,global route after the tree (trial),,,,687,,,"same change on top of run 063 (eight threads): overflow 580 -> 687, band west of the CLUTs 166 -> 337 at the mouth; reverted (850b9c1)"
066,2026-12-28,base,GDS whole sign-off hand-off and own checks,-1.643,-29.49,-0.659,580,18,550453,"make signoff ROUTE_WITH_OVERFLOW=1 at 94db75c: detailed route of run 063's placement (eight threads) 2 h 35 min, router own count 133 after pass 20 (run 060: 1279 after 15); sign-off router 127 (1462 in run 057), shorts 20, DRC 18 (500), LVS shorts 9 and 1 SRAM-edge wire (1513), antenna 218, func setup -1.643 (119 endpoints, clk_pix timing_gen run to output FIFO read pointer), func removal -0.389, shift hold -0.659, shift removal -0.195; clock 4.61/1.12 ns, clock-tree slew 2075 pins, density 69.8%/71.8%, idle 41.3%; SIGNOFF OPEN with 22 passed"
066,2026-12-28,b,sign-off hand-off and own checks again,-0.951,,-0.432,652,7,549153,"same run: revision B's flow up to date (run 060's databases); sign-off, hand-off and own checks gave run 060's figures again"
067,2026-12-28,b,ECO round detailed route (trial stopped),-1.022,-1.473,-0.179,,,,"timing ECO round on run 060's revision B (seven threads), no buf_1/clkbuf_1/buf_2/clkbuf_2: TNS -11.478 -> -1.473 ns, slew violations 2294 -> 804, capacitance 158 -> 14 (round's own timing); 330 cells added, 167 resized, 2724 nets touched; route 24161 ... 737 after pass 11 from 74 before the round; stopped, not kept"
068,2026-12-28,b,ECO round antenna repair after detailed routing (trial stopped),,,,,,,"ECO_REPAIR=antenna on run 060's revision B (seven threads): route of the kept wires 74 -> 51 in twenty passes; one antenna round found 219 violations, inserted 522 diodes, and the route after it went 26544 / 11257 / ... / 516 after pass 15; stopped, not kept as the flow's route"
069,2026-12-30,base,global route after the tree,-0.499,-5.4,,1799,,,"make signoff ROUTE_WITH_OVERFLOW=1 from an empty build folder on the repaired RTL (46281 synthesized cells), eight threads: first global route 1799 overflow (580 in run 066), 402 slew / 19 capacitance at the repair, setup WNS after repair_timing -0.499 at scan_out[6], 62 antenna nets after five rounds; detailed route 53067 ... 2453 after nine passes in 2 h 14 min, not ended within the session"
069,2026-12-30,b,global route after the tree,-0.224,-0.8,,2393,,,"same run at six threads, detailed placement without improve_placement (DPL-0033 on two tie cells at five and four threads): HPWL 1773949 um (1722473 with the improver), first global route 2393 overflow (652 in run 060), setup WNS after repair -0.224 (recovery at the output FIFO's read pointer synchronizer), 62 antenna nets; detailed route 56777 / 29674 / 28601 after three passes in 1 h 21 min, not ended within the session"
070,2026-12-30,base,GDS and whole sign-off (no hand-off),-2.528,-109.3,-0.201,1799,155,553147,"make signoff ROUTE_WITH_OVERFLOW=1 at 4ebadb9 from run 069's kept global-route databases: detailed route 20 passes at eight threads, router own count 626 (6 h 43 min); sign-off router 608, DRC 155, LVS 14 shorts and 271 SRAM-edge wires, antenna 224, func setup -1.80 (306 endpoints), outputs -2.53 at axi_araddr[31], shift removal -0.20; crossings FAIL (three-stage synchronizer left by the scan chain after its second stage); clock 5.40/1.49 ns, clock-tree slew 2365 pins, density 71.6%/73.8%, idle 41.2%; SIGNOFF FAIL with 21 passed"
070,2026-12-30,b,detailed route (stopped),,,,2393,,,"same run at six threads: 56777 / 29674 / 28601 / 14997 / 8988 / 6240 / 4842 / 4207 / 3547 / 3191 / 2524 after eleven passes in 3 h 17 min; stopped, nine passes short of its end within the session"
071,2026-12-30,b,global route after the tree (trial),,,,1837,,,"GPL_KEEP_OVERFLOW=0 (timing-driven global placement reverts its buffers): 1382 buffers of the repair after placement in their place, capacity-0 overflow 1397 -> 1030 of 2200 -> 1644 in the last extra iteration, now on the repair's wire buffers; not kept"
072,2026-12-30,base,global route after the tree (first start; stopped at the outline fix),-0.809,-1.9,-0.245,2546,,,"flow-synth then flow-grt ROUTE_WITH_OVERFLOW=1 at 6721d92/895c491 (CLUT write-pin mend, three-stage synchronizers kept whole in the scan chains), eight threads: 1156 timing-driven GP buffers, first global route 2546 overflow (1799 in run 069), 1252 of 2345 in capacity-0 tiles in the last extra iteration on 93 nets, setup WNS after the repair -0.809 at scan_out[5], 110 antenna violations left after five rounds; detailed route in two stages started 18:49"
072,2026-12-30,b,global route after the tree (first start; stopped at the outline fix),-0.952,-1.0,-0.232,2191,,,"same run at six threads: first global route 2191 overflow (2393 in run 069), 1203 of 2002 in capacity-0 tiles on 82 nets, setup WNS after the repair -0.952 at scan_out[5], 123 antenna violations left; detailed route in two stages started 18:49"
072,2026-12-30,base,global route after the tree (second start),-0.937,-2.0,-0.234,2171,,,"make signoff ROUTE_WITH_OVERFLOW=1 at 79d8f72 from run 072's new floorplans (commit b0f8d6a: outline counts the netlist entering placement), eight threads: first global route 2171, 1130 of 1966 in capacity-0 tiles in the last extra iteration, setup WNS after the repair -0.937 at scan_out[6], 92 antenna violations left; drt1 started 20:32"
072,2026-12-30,b,global route after the tree (second start),-0.087,-0.1,-0.102,2739,,,"same run at six threads, revision B 4690 sites (82.80 um narrower than the base): first global route 2739, 1547 of 2578 in capacity-0 tiles, setup WNS after the repair -0.087 at scan_out[3], 139 antenna violations left; drt1 started 20:38"
072,2026-12-31,base,"GDS, whole sign-off, hand-off and own checks",-2.961,-17.2,-0.892,2171,320,550818,"drt1 ended at 1874 after ten passes (23:09); second stage restarted at 7d6e133 after DRT-1231 on u_regs/slot_table_register[12]/SCE (wires of six nets removed), ten repair passes to 984 (2 h 6 min); sign-off again with --record at 3e9b31d: SIGNOFF OPEN 22 passed (crossings passes), router 943, DRC 320, LVS 24 shorts and 523 SRAM-edge wires, antenna 168, outputs -1.81 ns, shift hold -0.89, shift removal -0.055"
072,2026-12-31,b,"GDS (fifteen-pass route), whole sign-off, hand-off and own checks",-3.949,-172.7,-1.056,2739,1538,554833,"drt1 ended at 8027 after ten passes (5 h 25 min); drt2 (ede1928) five repair passes to 7120 (1 h 40 min), most at the AXI channel's mouth under line buffer 0's first SRAM; route taken as it is (49a0ab5); sign-off again with --record at 3e9b31d: SIGNOFF OPEN 22 passed, router 6791, DRC 1538, LVS 58 shorts and 1658 SRAM-edge wires, antenna 248, outputs -0.54 ns, shift hold -1.06; idle 43.7%"

run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
cts_latency_balancer,2026-12-25,bc02557,clock tree (stopped),-0.323,-2.102,,,,,"tool's latency balancing ends the session with -clk_nets; WNS is the placed ideal-clock figure"
cts_trunk_estimate,2026-12-25,bc02557,clock tree,,,,,,,"insertion 3.680 to 3.116 ns, skew 1.954 to 1.348 ns, clock slew 0.927 to 0.405 ns (slow, placement estimate)"
cts_gate_trim,2026-12-25,bc02557,clock tree,,,,,,,"gate trim, fanout split, stray registers: insertion 2.981 ns, skew 0.843 ns, slew 0.334 ns"
repair_constraint_read,2026-12-25,bc02557,repair after the tree,0.013,0.000,0.050,,,,"SDC read kept once a clock; 1,438 hold buffers; hold WNS slow 0.057, fast 0.050; placement estimate"
global_route_repair,2026-12-25,bc02557,global route,-0.084,-0.610,0.006,0,,,"repair on the routed estimate; hold WNS slow 0.082, fast 0.006; antennas 0 after 112 diodes and 64 jumpers; without repair -0.762 / -99.05 ns"
first_synthesis,2026-12-25,uncommitted,synthesis,,,,,,1078945,"units before c70481a at LANE_FIFO_DEPTH 8: 49,350 cells, 13,673 flops; depth then set to 4"
placement_7da33d9,2026-12-25,7da33d9,placement,-0.252,-6.619,,,,1209116,"CI flow from a clean clone; ideal clocks; 46,510 cells; hold not repaired"
placement_a278e91,2026-12-25,a278e91,placement,-0.090,-0.731,,,,1232850,"throttle select copies; CI flow from a clean clone; ideal clocks; 47,068 cells"
route_first,2026-12-25,bc02557,final (routed and filled),0.193,0.000,-0.083,0,0,1339202,"extracted; hold WNS slow -0.006, fast -0.083; 43 antenna nets after detailed routing; clk_core insertion 2.330 ns, skew 0.759 ns, slew 0.288 ns"
route_gate_copies,2026-12-25,20e3e73 / 0290545,sign-off (DRC stopped),-0.058,-0.058,-0.035,0,367,1349947,"frozen RTL; 53 clock gates copied; routed clk_core skew 0.403 ns; routed-database stage broke 215 trunk nets (opens, 367 Metal4/Metal5 minimum-area errors); sign-off figures"
eco_trunk_reroute,2026-12-25,aaf9702 (stage without its setup margin and port names),sign-off,-0.116,-0.116,0.027,0,0,1352982,"routed-database stage of route_gate_copies again with trunk nets routed afresh: 0 opens, hold and removal met; clk_core 2.150 / 0.414 ns; 107 slew pins; 2,374 trunk exceptions; sign-off figures"
trunk_layers,2026-12-25,0cdf1c1,detailed route of the trunk nets,,,,,0,,"copies of route_first's global-route database; trunk nets alone: 2,165 exceptions as routed, 0 with a Metal4-Metal5 pass of their own and the rule on every trunk net; whole design in one session: 2,053"
release_a52df04,2026-12-25,a52df04,sign-off (make signoff from a clean checkout),0.130,0.000,-0.002,0,0,1352608,"SIGNOFF FAIL: record failed, open slack (hold -0.002 ns at lane3_eof), clocks (15 pins over 150 ps typical, worst 160 ps), electrical (31 pins, worst 0.938 ns); 2,121 trunk exceptions; 212 minutes"
trunk_room,2026-12-26,a52df04 (trial scripts),detailed route of the trunk into kept room (stopped),,,,,1132,,"copy of release_a52df04's global route; trunk alone 0 markers, other nets around kept room 0 markers; trunk again into the room 8,850 markers (wires kept) and 3,455 / 1,180 / 1,132, then 869 when stopped (via landings kept too)"
eco_slew_hold,2026-12-26,8ced2f1 (routed-database stage) on release_a52df04's detailed route,sign-off without DRC,0.137,0.000,0.008,0,,1353354,"hold again after leaf balancing, slew on placement estimates, 46 far leaf buffers moved; clock pins at typical met; 10 slew pins, nine on one scan enable net (1.016 ns) and one output queue data pin (0.742 ns); clk_core 2.266 / 0.430 ns; 2,170 trunk exceptions; DRC not run"
eco_extracted_slew,2026-12-26,commit after d31c998 (second routed-database pass) on eco_slew_hold's first pass,sign-off timing group only,0.137,0.000,0.008,0,,,"second pass on extracted wires: fanout19487 resized, one buffer at u_out_queue.u_bank_0.u_macro/A_DIN[18]; 0 slew pins over (10 before); DRC, LVS, routing and own checks not run"
trunk_landings,2026-12-26,d31c998 (trial scripts),detailed route of the trunk into kept room (stopped),,,,,56,,"copy of release_a52df04's global route; every via landing kept, Metal4/Metal5 ones widened; trunk alone 0 markers, others around the room 0; trunk again with the whole signal range 0 markers but 5,681 trunk segments on Metal2/Metal3; with Metal4-Metal5 alone 2,796 / 290 / 146 / 82 / 56 (stopped); trunk left in place and other nets routed around it: 22,508 / 3,222 / 2,518 / 1,046 / 1,031 (stopped)"
release_479b8f8,2026-12-26,479b8f8,sign-off (make signoff from a clean checkout),0.137,0.000,0.008,0,0,1353370,"SIGNOFF PASS from the sign-off command; make signoff failed on the own clock-trunk check (2,141 exceptions); every other own check passed; about 215 minutes"
release_f1305bd,2026-12-26,f1305bd,sign-off (make signoff from the clock tree stage in a clone of release_479b8f8),-0.072,-0.072,0.019,0,401,1354100,"fifth trunk attempt: trunk routed alone and kept, other nets around its room; SIGNOFF FAIL (routing 75 shorts and 399 spacing faults against unkept trunk patches, DRC, LVS, setup one endpoint, typical clock-pin slew 227 ps, record); own clock-trunk check 88 exceptions, all on trunk nets changed by the repair on the routed database; other own checks pass"
eco_trunk_nets,2026-12-26,f308a11 (and a trial script),routed-database repair: 51 changed trunk nets on Metal4-Metal5 (stopped),,,,,5,,"among finished wires 257 / 232 / 207 / 103 / 79 / 65 / 58 (stopped after about an hour); with 1,608 other nets lifted from their guides 42 / 20 / 15 / 12 / 10 / 10 then 5 to iteration 16, all against the kept trunk room on Metal4 (stopped)"
trunk_patches,2026-12-26,0c4cf7d,detailed route (release_f1305bd trunk session reused),,,,0,0,,"room keeps 15,272 trunk patches; other nets 17,564 / 2,692 / 1,885 / 24 / 5 / 5 / 0 markers; sign-off routing and antenna groups pass; own clock-trunk check no exception; repair, GDS and the rest of sign-off not run"
eco_patched,2026-12-26,63e0642,sign-off (make signoff from the routed-database repair on the trunk_patches detailed routing),-0.044,-0.044,0.015,0,3,1353907,"routing and LVS clean (patches kept); SIGNOFF FAIL: setup one endpoint (sign-off scales slow capacitance by 1.12, the flow read nominal), typical clock-pin slew 227 ps, DRC M2.d 2 and M3.d 1 at the clock pins, record; own clock-trunk check 89 exceptions on the 51 trunk nets the repair changed; other own checks pass"
release_db9c647,2026-12-26,db9c647,sign-off (make signoff; synthesis reused and stages started again as the flow changed),0.066,0.000,0.034,0,0,1350144,"SIGNOFF PASS from the sign-off command and every own check passed (make signoff exit 0); no trunk net changed by the repair on the routed database; clock-trunk report no exception, 2,878 router patches at via landings on Metal4 and Metal5 counted apart"
release_3bd71d1,2026-12-26,3bd71d1,sign-off (make signoff from a clean checkout with an empty build folder),0.066,0.000,0.034,0,0,1350144,"SIGNOFF PASS from the sign-off command and every own check passed (make signoff exit 0, 3 h 47 min); databases byte for byte those of release_db9c647 except 12 bytes of the global-routing database; views, picture and recorded figures the same"
release_1_0,2026-12-27,d05ed7c,sign-off (make signoff from a clean checkout with the lock applying; make views; signoff run --release),0.066,0.000,0.034,0,0,1350144,"release 1.0: SIGNOFF PASS (30 groups, lock and outline goal included) and every own check passed (make signoff exit 0, 4 h 6 min); signoff run --release SIGNOFF PASS, nothing open; databases byte for byte those of release_3bd71d1 except the global-routing one; make views 16 files with manifest; Liberty views within 0.03 ns of the block's derated timing"
eco_estimates_replay,2026-12-27,86a767f,repair on the routed database of release_1_0 (first pass with wire estimates; stopped after the slew pass's routing),0.084,0.000,0.159,,0,,"first pass +0.086 ns held at +0.084 ns once its changes were routed and extracted (release_1_0: -0.016 and -0.199 ns); the slew pass sized a hold delay cell to a buffer and left hold at -0.211 ns, which no later step repaired"
release_44aeed1,2026-12-27,44aeed1,sign-off (make signoff from a clean checkout with the lock applying; make views),0.288,0.000,0.060,0,0,1347811,"SIGNOFF FAIL, 28 groups passed with DRC and LVS: electrical (0.835 ns data slew at slow on g_lane[1].u_lane.hist_bank's 530 um net) and record (setup moved from +0.066 ns); own clock-trunk check 8 exceptions on two Via3/Via4 pairs 5 nm apart, the rest passed; make views stopped at the trunk report; 12 macro leaves 7.5 to 9.6 um from their pins"
slew_driver,2026-12-27,e44279e,"slew pass to sign-off on release_44aeed1's repaired database; sign-off and own checks at 9ec3436",0.288,0.000,0.060,0,0,1347840,"SIGNOFF PASS, 30 groups with lock, goals and record (DRC with the kit's extra rules, LVS); every own check passed; the slew pass buffered g_lane[1].u_lane.hist_bank's flop with an sg13g2_buf_8 (worst data slew 0.762 ns); make views wrote every view; not a release: built from release_44aeed1's repaired database"
release_1_1,2026-12-27,dc6306b,sign-off (make signoff from a clean checkout with the lock applying; make views; signoff run --release),0.288,0.000,0.060,0,0,1347840,"release 1.1: SIGNOFF PASS (30 groups with lock, goals and record; DRC with the kit's extra rules) and every own check passed (make signoff exit 0, 4 h 5 min); signoff run --release SIGNOFF PASS, nothing open; layout that of slew_driver (final DEF, netlist and parasitics the same); make views 16 files with manifest; Liberty views within 0.026 ns of the block's derated timing; runs/signoff.csv recorded afresh"
clear_1,2026-12-28,00b9166,"ECO sign-off (make clear on release_1_1's build, signoff run with the ECO configuration and --record, own checks)",0.288,0.000,0.060,0,0,1351902,"counter clear ECO: start check passed (release 1.1 digests); 347 cells added, none removed, resized or moved, 809 nets rerouted; SIGNOFF PASS for gienah_efc_eco (30 groups with frozen, equiv, rtl, gatesim, DRC with the kit's extra rules, LVS; record written); every own check passed (derate after reading included modes); test-check-clock-slew still a listed miss; not a release"
release_1_2,2026-12-28,0250160,"sign-off (make signoff from a clean checkout with the lock applying: release 1.1 rebuilt, start check, counter clear ECO; make views; signoff run --release)",0.288,0.000,0.060,0,0,1351902,"release 1.2: start check passed (release 1.1 rebuilt to its digests); SIGNOFF PASS for gienah_efc_eco (31 groups with lock, frozen 7 of 7, equiv, rtl, gatesim, goals and record; DRC with the kit's extra rules) and every own check passed (make signoff exit 0, 4 h 30 min); signoff run --release SIGNOFF PASS, nothing open; layout that of clear_1 (final DEF and netlist the same); make views 16 files with manifest; Liberty views within 0.027 ns of the block's derated timing; test-check-clock-slew still a listed miss"
hold_stage,2026-12-28,flow/hold.tcl as first committed,hold stage on a copy of release_1_2's global-route database,-0.088,-0.550,0.034,,,,"hold stage after the leaf balancing: 124 hold misses, 84 hold buffers and 10 slew cells; hold WNS slow -0.109 to +0.108 ns, fast -0.054 to +0.034 ns; detailed routing not run"
leaf_sides_tree,2026-12-28,ea515e5 (tree stage alone),clock tree of release_1_2's placed database,,,,,,,"leaves kept on one side of each macro: 0 registers across a macro against 5 with the 7-sink rule alone; 6 leaves split; typical clock-pin slew at u_out_queue.launch_address[2] estimated 24.9 ps against 147.3 ps routed in release_1_2"
trial_2_0,2026-12-28,5dbf544,global route (make hold from an empty build folder),-0.114,-1.766,0.047,0,,1365868,"spares: 78 clusters, 1,397 cells (2.9% of placed cells), 69 flops, placement 53.6%; no register across a macro from its leaf; typical clock-pin slew at most 111 ps on the global routes; hold stage 179 hold buffers, hold -0.337/-0.137 to +0.059/+0.047 ns; spare check passed (53 of 69 flops with an ungated leaf within 100 um); utilization 56.6%"
full_2_0,2026-12-28,5dbf544,"sign-off without DRC, coverage and mutants (make finish gds on trial_2_0's build; own checks)",0.144,0.000,0.060,0,,1370356,"SIGNOFF FAIL: electrical (a tap buffer driving 9 leaves after the split at macros, fixed in the tree stage since); 25 groups passed, goals with typical clock-pin slew 79.6 ps against 147 ps in release 1.2; setup +0.144 ns against the +0.15 ns aim (one path whose last net detours round a macro); hold buffers 111 at global route, 179 in the hold stage, 203 in the routed repair; utilization 56.7%; every own check passed, spare check among them; not a release"
full_2_0_signoff,2026-12-28,5dbf544,whole sign-off run on full_2_0's layout,0.144,0.000,0.060,0,0,1370356,"SIGNOFF FAIL: 28 passed with DRC (kit's extra rules, 4,888 s), LVS, coverage and mutants; failed electrical (one clock net over the fanout limit) and record (runs/signoff.csv still release 1.1's)"
release_2_0,2026-12-29,8aeb924,"GDS and whole sign-off (make signoff from a clean clone, 8 threads)",0.136,0.000,0.059,0,0,1370955,"SIGNOFF PASS, 30 groups, every own check passed, signoff run --release passed; the layout of commit 1642e72 first failed electrical (two bucket macro data pins at 0.649 ns against 0.595 ns, a buf_1 added blind by the slew pass's repair), mended in 5f7c693 and rebuilt from the slew pass; setup +0.136 ns against the +0.15 ns aim; typical clock-pin slew 83.6 ps; utilization 56.8%; 1,402 spares (2.5%); hold buffers 82, 114, 149 and 12"
release_2_1,2026-12-30,24a3ae4,"GDS and whole sign-off (make signoff from a clean clone, 8 threads)",0.267,0.000,0.060,0,0,1377130,"SIGNOFF PASS, 30 groups, every own check passed; the layout of commit 53b8fce first stopped in the routed repair on GRT-0703 (a buffer removal merging routes from the detailed wires), mended in 3670e8c and rebuilt from the routed repair; setup +0.267 ns, the +0.15 ns aim met; typical clock-pin slew 99.9 ps; utilization 56.9%; 1,403 spares (2.5%); hold buffers 133, 143, 168 and 6"

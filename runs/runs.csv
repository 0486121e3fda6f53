run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
p1,7002e7b,mirror_partition,global placement,-554.9,-652652.1,-10.1,not run,not run,8157.2,TRACKER_DEPTH 32; scan_en timed at 1 GHz in the flow
p2,8cca64a,mirror_partition,global placement,145.3,0.0,-10.1,not run,not run,8076.0,scan_en at shift rate in the flow; 53892 cells
p3,23a2d87,mirror_partition,global placement,117.9,0.0,-10.1,not run,not run,7294.0,TRACKER_DEPTH 16; 48454 cells; core 231.1 x 115.6 um at 52.2%
t1,f03d787,mirror_top,global placement,-605.6,-50507.5,-30.4,not run,not run,8459,temporary 208 x 104 um partition abstract; scan_in wires unbuffered
t2,before c88105a,mirror_top,global placement,-1236.7,-91412.4,-14.1,not run,not run,8034,partition abstract of p3; die 983.7 x 359.4 um; register-port counters and rst_n span the die
t3,c88105a,mirror_top,global placement,-650.2,-44067.3,-13.6,not run,not run,8599,reset pin buffered (+444 ps); core reset net and register-port counters still cross the die
t4,959b3ed with the flow/top scripts of the next commit,mirror_top,global placement,-281.7,-27693.4,-13.9,not run,not run,8213,register port clk side placed freely; static nets repaired; counters and the merge reset still cross the die
t5,36f5e70,mirror_top,global placement,-356.9,-15707.4,-13.9,not run,not run,8248,counters beside the write ports; every worst path starts at the core reset
t6,36f5e70 with the place.tcl and settings.tcl of the next commit,mirror_top,global placement,-177.9,-4296.9,-13.9,not run,not run,8719,repair_design wire bound 150 um and full repair_timing; core reset still reaches registers by the slices
p4,this commit,mirror_partition,scan stitch,90.7,0.0,9.0 (SS),not run,not run,7279.0,40 chains of 261 or 262 flops by location; hold read at SS before the tree
p5,this commit,mirror_partition,clock tree and repair,81.7,0.0,7.9,not run,not run,7856.2,634 BUFx12f; 55595 cells; 54.6%; SLVT 7.7%; shift and capture hold +8.0 ps at FF
p6,this commit,mirror_partition,global route,58.9,0.0,8.0,0,not run,7883.2,55959 cells; latency 203 to 295 ps (skew 91.6 ps); detailed route started and not finished in this session
t5s,36f5e70 (t5 placement) with the flow/top scripts of the next commit,mirror_top,scan stitch,-378.3,-21419.9,not run,not run,not run,,"40 chains: 19 on scan_clk0 core, 7+7+6 on the slices of phases 1 to 3, 1 of 94 reg_clk flops; longest 294 flops"
p7,8da4bbe,mirror_partition,detailed route,84.8,0.0,-3.3,0,0,8200.9,hold repair at global route with 15 ps margin (4586 buffers); 60318 cells; 55.9%; 0 antenna
p8,8da4bbe,mirror_partition,final,80.0,0.0,0.6,0,0,8200.9,12 LVT cells swapped to RVT for hold; fill and GDS; views per corner
t7,9b2f76d,mirror_top,global placement,-291.2,-65016.6,-13.8,not run,not run,9060,partition views of p8; scan ports at 400 ps in func; read mux and credit inputs cross the spine
t8,dea4748,mirror_top,global placement,-142.8,-1638.1,-14.1,not run,not run,9101,configuration and credits registered; read multiplexer select still crosses the spine
t9,76797ee,mirror_top,global placement,-81.2,-1143.8,-14.0,not run,not run,9054,returns ORed; return registers left by the far slices; database lost to a script edit during the run
t10,b30e17a,mirror_top,global placement,-462.2,-10818.3,-13.9,not run,not run,9149,return registers fixed halfway; OR and read multiplexer spread along the spine
t11,1fc7a04,mirror_top,global placement,-279.3,-6129.3,-13.5,not run,not run,9259,ORed returns registered in the register port; access address registers pulled mid-spine by the configuration requests
t12,7183a24,mirror_top,global placement,-529.1,-11275.0,-13.3,not run,not run,,own read select registers; scratch and top registers now cross the spine into core_read_data
t13,2402c61,mirror_top,global placement,-1.3,-2.6,-13.1,not run,not run,9296,register port clk side in a region beside its reg_clk side; counter copies fixed halfway between the merge region and it
t13,2402c61,mirror_top,clock tree,-213.1,-24688.0,-176.0,not run,not run,10859,5691 hold buffers; skew 374.5 ps at SS inside the core root; 64598 cells
t13,9dacf3b,mirror_top,global route,-270.0,-18080.3,-178.6,0,not run,10859,repair at global route left out after GRT-0229 in the incremental router; -233.1 ps without the scan ports
t13,9dacf3b,mirror_top,detailed route,-77.6,-153.9,-112.3,0,6227,10859,router stopped after two iterations (25089 then 6227 violations); timing extracted in func
t13,58c8ce7,mirror_top,final,-77.6,-153.9,-112.3,0,6227,10859,fill of each Vt; GDS with the partition's layout merged
p9,040cf39,mirror_partition,global placement,117.9,0.0,-10.1,not run,not run,7294.0,M5 straps at 2.7 um; placement as p8
p9,040cf39,mirror_partition,scan stitch,92.2,0.0,9.0,not run,not run,7282.7,scan_out gated by scan_en
p9,040cf39,mirror_partition,clock tree,78.0,0.0,8.0,not run,not run,7812.8,branch drivers moved to their loads; hold at FF
p9,040cf39,mirror_partition,global route,51.5,0.0,13.5,0,not run,8163.8,4611 hold buffers; detailed route stopped twice by the out-of-memory killer
p10,e8ea900,mirror_partition,clock tree,75.2,0.0,7.8,not run,not run,7798.1,p9's stitched database; a buffer for each macro clock pin from the branch above its nearest leaf
p10,e8ea900,mirror_partition,global route,46.7,0.0,7.4,0,not run,8136.8,4623 hold buffers; clock-pin slew at TT 49.5 ps worst on the global-route estimate (p9 96.0); detailed route stopped by the out-of-memory killer at its start
p11,6aa8199,mirror_partition,global placement,117.9,0.0,-10.1 (SS),not run,not run,7294.0,clean checkout; 48454 cells; equal to p9
p11,6aa8199,mirror_partition,scan stitch,92.2,0.0,9.0 (SS),not run,not run,7282.7,40 chains of 261 or 262 flops
p11,6aa8199,mirror_partition,clock tree,75.2,0.0,7.8,not run,not run,7798.1,equal to p10; 54761 cells
p11,6aa8199,mirror_partition,global route,46.7,0.0,7.4,0,not run,8136.8,4623 hold buffers; M2 38.8%
p11,6aa8199,mirror_partition,detailed route,77.8,0.0,-2.5,0,0,8136.8,39 minutes on 8 threads; 0 antenna
p11,6aa8199,mirror_partition,final,86.7,0.0,-1.5,0,0,8136.8,hold -30.1 ps at SS on scan_in[33] after extraction; 14 cells swapped to RVT; views per corner
t15,1ef130f,mirror_top,global placement,-1.1,-2.9,7.4,not run,not run,9587,p11 views; a buffer at every port (4851 in and 1503 out); 5 um edge strips with rows; density 0.35; 55506 cells; 10 threads
t15,1ef130f,mirror_top,scan stitch,-47.3,-632.9,not run,not run,not run,,40 chains; longest 294 flops
t15,1ef130f,mirror_top,clock tree,-141.5,-5701.8,-230.4,not run,not run,10858,balance.tcl in the stage (27 buffers); skew 364.7 ps at SS; 7030 + 4004 + 1804 hold buffers in func shift capture
t15,1ef130f,mirror_top,global route,-183.2,-8452.3,-185.6,0,not run,11299,repair on the placement estimate then a full reroute; no hold repair; M2 43.8%
t15,1ef130f,mirror_top,detailed route,-51.1,-1898.0,-160.2,0,0,11299,converged in 36 iterations (89 min); timing in func on the extraction read through a SPEF (99f10ba; 1ef130f's reading without wires gave +188.7 and -92.2); core latency 656 to 996 ps at SS
t15,1ef130f,mirror_top,final,-51.1,-1898.0,-160.2,0,0,11299,fill of each Vt; GDS with p11's layout merged; timing of the routed database
p14,f1c1ffd,mirror_partition,global route,46.8,0.0,13.9,0,not run,8135.3,clean synthesis with the small macros' own M5 straps (1ddd869); equal to p11 to the tree; the first two routes were killed for memory beside the top's runs
p14,f1c1ffd,mirror_partition,detailed route,70.8,0.0,-5.7,0,1,8135.3,one short on M4 at u_stage2.u_macro (net4346) left after 64 iterations and two reroute rounds of the net; stage stopped; no final database
p15,d2fac36,mirror_partition,global placement,122.3,0.0,-10.1,not run,not run,7311.6,macro pin edges 1.17 to 1.41 um from the core's M5 pairs; offset 1.98 um; 48029 cells
p15,d2fac36,mirror_partition,clock tree,89.4,0.0,7.8,not run,not run,7778.4,4442 hold buffers; 54147 cells
p15,d2fac36,mirror_partition,global route,73.8,0.0,0.1,0,not run,8111.8,no overflow; repair left scan_in[2] to lnk_data[90]/SI at +0.1 ps at FF
p15,d2fac36,mirror_partition,detailed route,81.3,0.0,-5.7,0,0,8111.8,25 minutes on 8 threads; peak 22.2 GB; no violation and no reroute round
p15,6847dfb,mirror_partition,final,81.3,0.0,-1.9,0,0,8111.8,final stage and views rerun under the SDC without the tap margin; 2 cells to RVT; whole run misses hold by 4.2 ps on scan_in[2] only
p16,dc6d2d1,mirror_partition,clock tree,not run,0.0,8.0,not run,not run,7964.9,tap and verdict inputs with a 50 ps hold margin: 6996 hold buffers; first global route overflowed 3 GCells under lane B (M5 at 0.2)
p16,2c50853,mirror_partition,global route,-21.9,-31.4,9.3,0,not run,8289.0,M5 adjustment 0.1; tap_data[452] setup -21.9 ps behind ten hold buffers; stage stopped below -20 ps; margin withdrawn (6847dfb)
t1c,447da0d,mirror_top,clock tree,10.0,0.0,-54.7,not run,not run,10937,trunk trial on t15's stitched database with p11's views; core latency 681.0 to 754.2 ps at SS; skew 73.1 ps; 5299 + 1586 + 586 hold buffers in func shift capture
t1c,447da0d,mirror_top,global route,not run,not run,not run,not run,not run,,49 extra iterations of the first route and the rule dropped on 22 balance-string nets beside the taps; stopped; one string per tap in 8ffae5c
p17,8decbf7,mirror_partition,global route,not run,0.0,not run,0,not run,8113.1,clean build of the inputs at 8decbf7; 21 HB1xp67 ahead of endpoints under the 15 ps margin after global route
p17,8decbf7,mirror_partition,detailed route,79.2,0.0,10.1,0,0,8113.1,no violation; hold +22.2 ps at SS and +10.1 ps at FF on the extraction
p17,8decbf7,mirror_partition,final,79.2,0.0,10.1,0,0,8113.1,no threshold swap needed; views per corner in build/views_p17
t16,8ffae5c,mirror_top,global placement,0.2,0.0,7.3,not run,not run,9607,p15's views; mesh offset 2.771 um; 55598 cells; 10 threads
t16,8ffae5c,mirror_top,scan stitch,-37.1,-603.9,not run,not run,not run,,40 chains; longest 294
t16,8ffae5c,mirror_top,clock tree,-3.3,-3.3,-8.9,not run,not run,11486,trunk and 45 mux copies; skew 72.8 ps at SS; 10158 + 922 + 673 hold buffers in func shift capture; test modes +198.5 and +9.7 ps
t16,c45923e,mirror_top,global route,-137.6,-3674.2,-14.5,0,not run,11783,4069 hold buffers; worst path register_core_reset_n across the spine; no overflow
t16,c45923e,mirror_top,detailed route,-81.5,-2697.3,-25.0,0,0,11783,converged in 101 min at 10 threads beside p17's route (23018 then 4570 then 258 violations); func on the extraction; shift and capture +279.2 and -27.6 ps
t16,c45923e,mirror_top,final,-81.5,-2697.3,-25.0,0,0,11783,fill of each Vt; GDS merged with p15's layout by make then with p17's by final.tcl alone (TOP_PARTITION_GDS)
t16e,2d7582b,mirror_top,eco repair,-36.4,-145.1,-12.3,not run,not run,11843,on t16's routed extraction with p17's views; func 395 slew buffers 187 resized (171 by Vt) 423 hold buffers; shift 254 and capture 17 hold buffers; left scan_out[152] (50 ps budget)
t16e,1f6b576,mirror_top,eco route,-58.5,-1073.9,-25.0,0,0,11863,8506 nets routed and 75255 kept as special wires; 7 markers after 64 iterations cleared by a second pass on their 6 nets; 250 clock nets routed again so core skew 103.6 ps at SS; shift and capture +267.2 and -14.0 ps
t16e,cc9d016,mirror_top,final,-58.5,-1073.9,-25.0,0,0,11863,fill of each Vt; GDS merged with p17; 550 supply shapes cut back to the die; handoff-check passes on it
t16f,a7b47a5,mirror_top,eco route,not run,not run,not run,0,3,,t16e's repair with clock nets kept; 5714 kept nets over changed cells routed again; 3 markers after 64 iterations; in-session rounds walked the whole die (19 markers in round 2) and the run was stopped with no database
t16g,2d95a07,mirror_top,eco repair,35.1,0.0,-5.1,not run,not run,12021,second ECO round on t16e's routed database with the 35 ps ECO setup margin; func 92 slew buffers 3 resized then 348 resized (299 by Vt) and 2019 hold buffers; shift 46 hold buffers; capture none; scan_out no longer stops repair (false in func)
t16g,2d95a07,mirror_top,eco route,10.0,0.0,-3.2,0,0,12021,11662 nets routed and 74256 kept as special wires in 77 min and 22.0 GB at 8 threads; 4 markers on 2 nets after 64 iterations cleared by the second run in 110 s; clock nets kept; core skew 110.3 ps at SS; shift and capture +264.4 and +2.0 ps
t16g,2d95a07,mirror_top,final,10.0,0.0,-3.2,0,0,12021,fill of each Vt; GDS merged with p17; whole sign-off run started on it
t16h,d4a532e,mirror_top,eco repair,35.0,0.0,-12.2,not run,not run,,one round on t16's routed database with the extraction in sessions of their own: every one of t16's 116440 patches kept (eco_patches.py); func 1271 slew buffers and 352 resized (315 by Vt) and 444 hold buffers; shift stops at -12.6 ps (308 hold buffers); capture +10.0 ps; route not yet run
t16h,b6ac6f8,mirror_top,eco route,3.0,0.0,-3.1,0,0,11940,14674 nets routed and 70057 held in 69 min and 25.0 GB at 8 threads; 5 markers; second pass on their 4 nets with the clock leaf that one names cleared them; eco_patches failed on 3 nets routed again on their old paths; shift and capture +253.4 and -5.0 ps
t16h,b6ac6f8,mirror_top,final,3.0,0.0,-3.1,0,0,11940,sign-off (grouped): lost patches gone (V1.M2.EN.2 and gds/wires pass); DRC 320 M2.S.6 683 M3.S.6 170 M4.S.2 4 M5.S.2 against held wires (T17); hold -3.1 func and -5.0 shift at FF; 18 slew pins at SS
t17,2b70f12,mirror_top,global placement,-1.1,-2.5,7.2,not run,not run,9613,p17's views; no rows within the edge ports' keep-out; every rail of 4899 rows with a via stack within 6 um; 55611 cells; 6 threads
t17,2b70f12,mirror_top,scan stitch,-38.1,-817.0,not run,not run,not run,,40 chains; longest 294
t17,2b70f12,mirror_top,clock tree,-10.9,-10.9,-22.0,not run,not run,12377,reworked tree (measured clock wire; branch-point buffers; the builder's own clusters); 1766 tree buffers; core latency 789 to 865 ps and skew 76.4 ps at SS; 10635 + 6725 + 5043 hold buffers in func shift capture (t16: 10158 + 922 + 673): the scan roots balance to 877 ps against t16's 652
t17,2b70f12,mirror_top,global route,-109.3,-2042.5,-4.2,0,not run,12555,2436 hold buffers; worst setup from rst_n into the partitions; skew 57.5 ps at SS; no overflow (M2 43.6%)
t17,2b70f12,mirror_top,detailed route,-72.0,-2515.6,-7.5,0,0,12555,converged in 155 min at 6 threads beside t16h's grouped sign-off (20250 then 4370 3568 248 10 3 violations then none; 21.1 GB peak); shift and capture +193.9 and -35.4 ps; core skew 76.3 ps at SS
t17,a6be2eb,mirror_top,eco repair,35.0,0.0,-27.7,not run,not run,,clock split on the extraction: 222 clock pins over 50 ps at TT on 37 nets (worst 88.2 ps; t16's route 496 on 59 at 123.5 ps) and 36 split; func 1399 slew buffers 443 resized and 1162 hold buffers with 686 hold endpoints and RSZ-0064 left at -27.7 ps; shift -3.2 ps; capture +10.0 ps; at 12 threads
t17,4e6f547,mirror_top,eco route,4.5,0.0,-16.9,0,0,12790,global route allowed over capacity; 22380 nets routed and 72955 held in 63 min and 24.7 GB at 12 threads; 3 markers cleared by the second pass on 2 nets; every held net keeps its patches; eco_drc.py on the restored database: 2272 markers on the ECO's nets (T17); shift and capture +232.9 and -17.9 ps; core skew 98.4 ps at SS; 29 slew pins at SS
t17,4e6f547,mirror_top,final,4.5,0.0,-16.9,0,0,12790,fill of each Vt; GDS merged with p17 (201 s); no sign-off run yet
t17,ba7c621,mirror_top,eco marker pass,not run,not run,not run,0,1367,,held wires as NONE boxes: 2965 nets named by eco_drc.py's 2272 markers routed again and 92370 held in 64 min and 24.2 GB at 12 threads; 2 router violations left; eco_drc.py: 1367 markers on the ECO's nets (4.5 min 14.3 GB); timing not read
t17,c1085c4,mirror_top,eco round r2 repair,29.4,0.0,10.0,not run,not run,12873,clock split func 9 of 10 nets (84.6 ps) and shift 14 of 18 (183.9 ps); func setup -16.2 to +29.4 and hold -23.0 to +10.0 ps (660 hold buffers and 60 mend cells); shift hold -46.7 to -17.0 ps (1063 hold buffers and 993 mend cells); capture -17.0 to +10.0 ps; figures on each session's extraction; core skew 111.8 ps at SS before the repair
t17,74f30e8,mirror_top,eco round r2 first route,not run,not run,not run,0,1137,,held wires as COREWIRE boxes: 23750 nets routed (8117 changed and 1732 named by the input's markers and kept nets over changed cells) and 75175 held in 63 min at 12 threads with 24 iterations; 97 router violations left; eco_drc.py: 1137 markers on the ECO's nets (296 corner spacing against 1564 with NONE boxes; 520 end-of-line keep-out; 143 end-of-line spacing; 138 shorts) and 41 between unchanged nets; repairs at restart: shift hold -46.7 to +1.6 ps with 1133 mend cells; capture -10.6 to +10.0 ps; 17 of 18 shift clock nets split or given a repeater
t17,74f30e8,mirror_top,eco round r2 marker pass 1,not run,not run,not run,0,300,,885 nets named by 1137 check markers and 97 router violations routed again and 98040 held in 45 min at 12 threads with 24 iterations; 57 router violations left; eco_drc.py: 300 markers on the ECO's nets (47 corner spacing; 159 end-of-line keep-out; 42 end-of-line spacing; 36 shorts; 15 spacing; 1 cut short)
t17,3dcc5a1,mirror_top,flat timing (first ECO database),-7.4,-11.1,-23.4,not run,not run,,check-flat-timing with p17 inside: 3 setup misses at SS (sbuf outputs) and 35 hold misses at FF; all in the top; worst hold at link-slice inputs from partition 5 lnk_data; 6 min and 6.9 GB a corner at 3 threads
t17,74f30e8,mirror_top,eco round r2 marker pass 2,not run,not run,not run,0,135,,244 nets named by 300 check markers and 57 router violations routed again (restarted from pass 1 after the session stop) in 47 min and 17.5 GB at 12 threads; 60 router violations left; eco_drc.py: 135 markers on the ECO's nets (54 in the channel over partition 0 at the north edge); 42 between unchanged nets
t17,f5be555,mirror_top,eco round r2 marker pass 3,not run,not run,not run,0,624,,release margin 3 um: 102 nets named by 195 markers and 7804 more with wires within 3 um routed again in 59 min and 22.4 GB at 12 threads; 46 router violations left (30 in the channel over partition 0); eco_drc.py: 624 markers on the ECO's nets (303 end-of-line keep-out; 160 corner spacing); margin withdrawn and pass 3 discarded
t17,f5be555,mirror_top,eco round r2 final,-34.1,-298.8,-1.7,0,195,13044,second pass's database (135 check markers and 60 router violations); shift and capture hold -18.6 ps (17 endpoints); 40 slew pins at SS (505.8 ps; 145 rerouted nets more than doubled in length); core skew 118.5 ps at SS; clock own check at TT: func 81.0 ps (5 pins over 60) and shift 110.7 ps (23 pins)
t17,a3deaad,mirror_top,grouped sign-off (round r2),-34.1,-276.6,-18.6,0,21,13044,signoff --only drc lvs slack electrical parasitics corners (68 min at -j 8 beside a 7-thread route): DRC 21 markers in 733 of 3663 windows (M2.S.6 2; M3.S.6 1; M4.S.2 12; M5.S.2 4; M6.AUX.3 2; t16h 1177); LVS 7 shorts; setup -34.1 ps on 19 endpoints; hold -18.6 ps at FF in shift and capture; 40 slew pins at SS; parasitics and corners pass
t17,8d0b6d0,mirror_top,full route trial (round r2 repairs),not run,not run,not run,903,76,,"every net routed again and none held from 5_2_eco_r2_capture.odb at 14 threads: global route over capacity only at x 150 to 250 and y 300 to 365 um (the channel over partition 0); detailed route 30692 then 5744 4236 515 230 and 76 to 183 from the 5th to the 26th iteration (t17's own route reached 0 in 7); stopped in the 27th iteration at 76 after 2 h 47 min, one worker holding it; 24.6 GB peak; the first attempt at 7 threads beside sign-off was stopped by the kernel's memory handler at 23.0 GB"
p18,8ad5762,mirror_partition,global placement,117.0,0.0,-10.1,not run,not run,7632.9,clean build with the copy tracker's two order queues (T19) and the rst_n budget; 50835 cells; 52.2%; die 235.764 x 119.070 um (28072 um2) sized on the new netlist
p18,8ad5762,mirror_partition,clock tree,99.9,0.0,7.9,not run,not run,8093.4,56902 cells; hold at FF +7.9 ps after repair
p18,8ad5762,mirror_partition,global route,65.0,0.0,14.5,0,not run,8430.7,no overflow; 61520 cells after repair
p18,8ad5762,mirror_partition,detailed route,79.9,0.0,-1.6,0,0,8430.7,63 min at 8 threads and 23.0 GB (18800 then 2462 50 7 violations then none); hold -1.6 ps at FF on scan_in[36] to u_transmitter.slot_data[2807] SI
p18,f840508,mirror_partition,final,79.9,0.0,2.0,0,0,8430.7,one input buffer swapped from LVT to RVT for hold; final and views stages with the rst_n bound as set_max_delay; views with OCV on the input checks (runs/models.rst)
p18,f840508,mirror_partition,whole sign-off (stopped),79.9,0.0,2.0,0,not run,8430.7,stopped after 21 min with 16 checks passed (slack 54 of 54; lvs; routing) because the die is over 28000 um2 and the top's over 360000; superseded by p19 with p17's outline
t18a,0fa7bd6,mirror_top,global placement,-466.7,-1795.9,7.4,not run,not run,9646,trial on p18's views (partitions 235.764 x 119.070 um; die 993.600 x 368.010 um over the limit); 55686 cells; worst from rst_n into u_partition7 against the model's 727.8 ps setup arc with ideal clocks (one-period bound); floorplan with 1c5ca5a's mux fix
t18a,0fa7bd6,mirror_top,clock tree,10.2,0.0,-61.8,not run,not run,11522,"tree at 40 ps and 40 um: 1809 tree buffers; core latency 786.8 to 861.2 ps and skew 74.4 ps at SS; 10759 hold buffers in func; the same tree as t18b at 50 ps and 50 um (218 of 16593 clock pins over 60 ps at TT on the estimate, worst 186.7 ps); each tap edge channel 1140 hold and 595 input buffers"
t18a,0fa7bd6,mirror_top,shift and capture,139.8,0.0,-92.7,not run,not run,12415,10859 hold buffers in shift (RSZ-0064) worst scan_in[359] to csr_rdata[24] at FF; capture -27.4 ps
t18a,0fa7bd6,mirror_top,global route,-95.8,-2517.3,-3.5,0,not run,12656,no overflow (M2 43.2%); worst setup u_register_port.core_read_data[18] to csr_rdata[18] (clk to reg_clk); core skew 62.4 ps at SS; not routed further (trial on oversized partitions)
p19,1c5ca5a,mirror_partition,global placement,99.3,0.0,-10.1,not run,not run,7633.1,p18's inputs on p17's outline (core 230.958 x 115.560 um; die 233.118 x 117.720 um; 27443 um2); the netlist fills 53.2% of the core (53.5% placed)
p19,1c5ca5a,mirror_partition,clock tree,74.8,0.0,7.7,not run,not run,8090.7,56849 cells
p19,1c5ca5a,mirror_partition,global route,44.6,0.0,14.9,0,not run,8431.4,no overflow; 61522 cells; 56.9%
p19,1c5ca5a,mirror_partition,detailed route,70.9,0.0,2.5,0,0,8431.4,about 50 min at 8 threads beside top trials (20751 then 3684 2775 110 5 violations then none)
p19,1c5ca5a,mirror_partition,final,70.9,0.0,6.4,0,0,8431.4,5 cells swapped from LVT to RVT for hold; hold +16.9 ps at SS
p19,1c5ca5a,mirror_partition,whole sign-off,70.9,0.0,6.8,0,0,8431.4,SIGNOFF FAIL on record alone (28 checks pass; cell area synth cells and wire length over 2% from p17's record); run again with --record: SIGNOFF PASS (28 passed) in 20 min at -j 12; IR VDD 0.530% VSS 0.747%; 71.8 mW
t19,8bb8776,mirror_top,global placement,-438.5,-1434.8,7.2,not run,not run,9612,p19's views; 55610 cells; worst setup is rst_n's one-period bound on ideal clocks; 12 threads
t19,8bb8776,mirror_top,scan stitch,-438.6,-2300.2,not run,not run,not run,,40 chains; longest 294
t19,8bb8776,mirror_top,clock tree,-23.4,-23.4,-27.3,not run,not run,12093,slow tree nets split before balancing (cts_split.txt: 597 clock pins over 55 ps at SS on 159 nets; 139 split in two passes); core latency 788.1 to 836.0 ps and skew 47.8 ps at SS (t17 76.4); shift and capture hold +1.2 ps (5250 hold buffers); 11 threads
t19,8bb8776,mirror_top,global route,-88.1,-2289.4,-1.8,36,not run,12335,first route clean; after repair (3302 hold buffers) 36 over capacity in 24 gcells at x 782.6 to 784.3 um and y 358.5 to 365.3 um (the north channel over partition 3; 716 buffers in x 770 to 800 before repair) and the stage went on with TOP_ROUTE_ALLOW_CONGESTION=1; worst setup a scan input (write port to register port; held off by scan_en in sign-off's func mode); skew 68.9 ps at SS; 14 threads
t19,8bb8776,mirror_top,detailed route,-113.0,-2583.9,-0.5,0,0,12335,"195 min at 14 threads and 23.7 GB peak (24066 then 4758 3562 196 23 8 8 1 1 violations then none; no antenna violation); setup misses on 111 endpoints, 110 of them shared-buffer output registers (97 of port 1); worst u_write_port.write_port[1].select[0] to sbuf1_data[248] (launch clock 733.5 ps and capture 638.0 ps); shift and capture setup +115.8 ps and hold -22.2 ps at FF on 29 endpoints (scan inputs between shared-buffer registers); core skew 73.6 ps at SS and 44.6 ps at FF"
t19,8bb8776,mirror_top,final,-113.0,-2583.9,-0.5,0,0,12335,TOP_ECO=0 (no ECO stage); 4099116 filler cells; GDS merged with p19 (323 s)
t19e,81f53ea,mirror_top,eco round r1 repairs (no route),15.8,0.0,10.0,not run,not run,12530,"trial of eco_round.sh with TOP_ECO_REPAIR_ONLY=1 on a copy of t19's routed database at 4 threads; clock split func 3 of 4 nets and shift 7 of 8; func setup -113.0 to +15.8 and hold -25.9 to +10.0 ps; shift hold -18.1 to +10.0 ps; capture +10.0 ps; 84134 cells; new nets unrouted; the first two attempts stopped on RSZ-3009 and RSZ-3017 at verdict6_tag[11] (nets whose loads are all kept cells; now left as routed); summaries after the mend leave out hold at 5103 kept partition pins"
t19,cc25ca7,mirror_top,eco r1 first route,-12.9,-21.8,-10.5,not run,965,12530,"make top-eco with TOP_ECO_ROUNDS=1 at 14 threads on the rebuilt t19; clock split and repairs as t19e; first route 33 min and 22.2 GB (16197 nets routed and 75291 held; 13312 router violations after the first iteration then none); drc column: eco_drc markers on the ECO nets (and 21 between unchanged nets); timing func only at SS and FF on its extraction (trial_eco_r1_0); setup misses on 2 endpoints and hold on 4; 6 slew pins over; core skew 78.6 ps at SS; first marker pass 39 min (34 router violations) then 233 markers"
t19,cc25ca7,mirror_top,eco r1 marker pass 1,-54.8,-1264.1,-9.4,not run,233,12530,"895 marker nets routed again with 90593 held (37 min and 21.9 GB; 34 router violations left); drc column: eco_drc markers on the ECO nets after it; timing func only on its extraction (trial_eco_r1_1): setup misses on 81 shared-buffer output registers of port 1 behind write_port[1].select[7] (first route: 2); 41 slew pins over; core skew 81.2 ps at SS; the second pass was stopped in its fourth iteration to give the machine to the whole sign-off run"
t19,bfccb0b,mirror_top,final (make signoff),-113.0,-2583.9,-0.5,36,0,12335,"make signoff SIGNOFF_RECORD=mirror_top from an empty build folder on p19 built again (same stamps); stages at the pinned thread counts (12, 11, 14) with TOP_ROUTE_ALLOW_CONGESTION=1 and TOP_ECO=0 by default; overflow column: after the global route's repair, in 24 gcells (check-top-global-route fails on it); detailed route 89 min with the violation counts of t19's first build; every figure equal to t19's"
t19,2d0abd9,mirror_top,final (make signoff),-113.0,-2583.9,-0.5,36,0,12335,"make signoff from an empty build folder on a new machine (15 cores at 2.0 GHz) on p19 built in the same run (7813 s, p19's figures and router counts); top-build 18580 s at the pinned thread counts with TOP_ROUTE_ALLOW_CONGESTION=1 and TOP_ECO=0; detailed route 3 h 1 min with the violation counts of t19's first build; every figure equal to t19's; the session's end stops the run in the top's whole run, started at 22:18 UTC"

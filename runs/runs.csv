run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit_note
01a,lag_slice,place,-36.6,-59.7,,0,,2588.0,"halos 1.08/0.54 um on the macros; floorplan check passes"
01a,fundao_caf,clock,,,,,,,"stand-in partition; insert_buffer refuses the delay chain on the dont_touch trunk (RSZ-3017), stage stopped"
01b,lag_slice,place,-5.5,-5.5,,0,,2589.1,"east pair snapped down to the site grid: east column 13.996 um, channels check fails"
01b,fundao_caf,clock,45.8,0,7.3,,,2779.4,"stand-in partition; chain built by database edits; tap skew 0.7/0.6 ps on estimates"
01c,lag_slice,place,29.9,0,,0,,2589.2,"east pair snapped up, die 92.232 um wide; macro y on the M4 pitch"
02a,lag_slice,place,,,,,,,"stage checks: 5562 supply pins unconnected, stage stops"
02a,fundao_caf,route,,,,0,0,,"trunk rule of 0.064 um on M6/M7 written as taper (612 um); stopped at the fillers (DPL-0050)"
02b,lag_slice,place,,,,,,,"global_connect after legalization; each of the four rules shown failing on a broken copy"
02b,fundao_caf,route,64.4,0,6.7,0,0,,"trunk rule 0.16 um on M6/M7, twice the spacing; tap skew 5.8/5.4 ps extracted"
03a,lag_slice,clock,26.3,0,10.0,,,2659.7,"register tree, macros fed by BUFx6f; hold cells 1.89%, SLVT 7.62%"
03a,fundao_caf,route,14.1,0,7.9,9,3,3415.0,"first routed partition; 3 markers: trunk spacing at clk_htree_l2_2, min area at scan_out[0]"
03b,fundao_caf,route,15.2,0,8.4,3,1,3257.8,"trunk buffers turned to their feed; marked nets routed again; scan_out[0] pin under an M5 strap"
03c,fundao_caf,route,39.3,0,10.0,5,0,3235.2,"south M5 pin slots under straps left empty; tap skew 4.3/1.9 ps extracted"
04a,lag_slice,route,-53.1,-113.1,33.7,0,,2698.2,"post-route repair resized cells, rerouted nets detoured; stopped before detailed routing"
04a,fundao_caf,final,39.3,0,10.0,5,0,3235.2,"final checks clean; GDS merged by hand with the partition's; tap report fails on a 300 um detour"
04b,lag_slice,route,10.0,0,10.1,0,0,2682.1,"soft blockage under the corner-turn pair; repair on global routes by threshold swaps and hold cells only"
04c,lag_slice,final,8.9,0,9.7,0,0,2682.1,"first extracted timing; sign-off timing fails electrical: 2 slews 0.1 ps over, 12 ports without buffer"
05a,lag_slice,final,,,,,,,"port buffers and 10% slew margin; scan-enable tree 30 pins over the slew limit, repair now runs with the enable free"
05b,lag_slice,route,11.4,0,10.0,0,2,2703.4,"detailed routing stuck at a via dropped from M5 onto a macro pin beside its VDD bar; stage stopped"
05c,lag_slice,final,15.0,0,9.4,0,0,2704.1,"M5 blockage over the macro pin faces; sign-off timing groups pass (setup +19.5 ps, hold +9.6 ps); whole run fails drc (V0.M1.AUX.3), mutants, record"
05d,lag_slice,final,14.3,0,9.8,0,0,2704.1,"detailed routing from M2 up, after a V0.M1.AUX.3 marker on a router wire on M1"
05e,lag_slice,signoff,20.4,0,10.2,0,0,2653.6,"whole sign-off: 26 checks pass; fails mutants (83.3%, bench) and record (no --record row)"
06a,fundao_caf,final,46.8,0,8.1,0,0,2809.9,"crosstalk guard off: 4,513 repair buffers to 32; tap skew 6.0/7.3 ps; flat setup +14.3, hold +8.0 ps"
07a,fundao_caf,final,49.7,0,9.4,,0,2807.6,"power mesh: M8 pairs on the partitions' middle lines, M7 bridges (16-row stack), M9 3.0 um; sign-off drop 1.39/1.22% (was 3.46/2.75%), routing passes, deck fails M6.W.2 at the 16-row stacks"
08a,fundao_caf,route,75.9,0,10.0,0,0,2810.8,"port buffers, scan-enable repair; Rect Only at u_slice7 core_clk cleared by routing the 14 nets at the marker again; sign-off electrical passes"
09a,fundao_caf,signoff,56.5,0,8.9,0,0,2787.6,"one eight-row stack a bridge; M6.W.2 cleared; SIGNOFF PASS, 29 checks; drop 1.52/1.38%"
10a,fundao_caf,final,,,,,,,"run 09 rebuilt from an empty build folder at 747c8e7 (frozen outline): flat figures equal; means by level: top 425.9 ps, partitions 390.0 ps, flat 395.2 ps at SS"
10b,fundao_caf,final,57.8,0,9.0,0,0,2794.8,"top tree aimed at the partitions' mean register insertion, last chain buffer trimmed, hold repair with the flat offset; top 392.7 ps, partitions 391.4 ps at SS; flat hold +26.1/+9.0 ps"
11a,both,final,14.3,0,9.0,0,0,,"worst 20 setup and hold paths of each level and the flat engine grouped: ripple carry chains (butterfly, divider), hold at the repair margin; no fix this round"
12a,lag_slice,final,32.2,0,10.0,0,0,2711.6,"repair with setup margin 30 ps after the tree and 20 ps at global route: butterfly +14.3 to +32.2 ps, 0.3% more cell area, SLVT 10.05%"
12b,fundao_caf,final,65.4,0,7.2,0,0,,"on the new partition views: trim left the top 7.4 ps after the partitions; scan_in[18] +2.6 ps own, -4.5 ps flat; ECO stage added (24 buffers): flat hold +27.0/+10.0 ps"
12c,fundao_caf,final,79.2,0,13.6,0,0,2816.9,"trim over six buffer sizes in three thresholds (BUFx5_R on the aim); means 392.4/389.2 ps SS; ECO 10 buffers; flat setup +32.2, hold +27.0/+10.0 ps"
13a,both,signoff,,,,,,,"make signoff from a clean clone at 25d1bbd: every step passes in 2,265 s; both levels SIGNOFF PASS (28 and 29 checks)"
13b,lag_slice,signoff,38.5,0,9.8,0,0,2661.1,"make signoff from a clean clone at 1d5886e: partition SIGNOFF PASS, 28 checks; top run stopped (superseded by 024f234)"
13c,both,signoff,85.9,0,13.0,0,0,2796.9,"--release trial on the layouts of 1a1c31c: partition PASS 29; top 26 pass, power/ir/levels read the partition report from the standard folder, record moved"
13d,both,signoff,,,,,,,"make signoff from a clean clone at 998c9f5 with --record --release: layouts, views and own scripts pass; sign-off refuses the two options together"
13e,both,signoff,67.5,0,12.7,0,0,2820.0,"record run of make signoff at 8637425: partition PASS 28 and recorded; top fails crossings on scan_out[17]/[18] ending on host-clock flops (fixed in 60b5e64)"
13f,both,signoff,64.1,0,8.8,0,0,2786.2,"record run of make signoff at f819cbb: both levels SIGNOFF PASS (28 and 29), every own script passes; figures recorded"
13g,both,signoff,64.1,0,8.8,0,0,2786.2,"release: make signoff --release from a clean clone at 618fac1, both levels SIGNOFF PASS (29 and 30), every own script passes, 2,281 s; tagged v1.0"
14a,fundao_caf,final,59.8,0,13.3,0,0,2820.0,"host-clock flops last in their chains: 37 host-to-core scan hops to 0; core-to-host hops +329/+342 ps hold SS; flat hold +19.2/+10.0 ps"
14b,fundao_caf,final,58.3,0,9.2,0,0,2786.2,"all 81 host-clock flops close chain 19, scan_out[19] against host_clk; crossing check of the record run (on 5e9439f) had failed on scan_out[17]/[18]"
15a,both,handoff,,,,,,,"make handoff: 22 views, every Liberty read back; top model against flat within 3.3 ps at every port group, SS and FF"
16a,fundao_caf_eco1,eco,-88.8,-1833.9,27.9,0,0,,"first ECO: 968 cells of copied cones placed at the mean of their pins, threshold compare in one cycle; -380.1 ps before repair"
16b,fundao_caf_eco1,eco,-149.0,-3047.6,27.9,0,0,,"new cells moved to the mean of their nets, 40 passes: cones collapse onto their decode nets; -693.0 ps before repair"
16c,fundao_caf_eco1,eco,10.9,0,27.9,0,0,,"global placer for the new cells with 1.0 fixed, compare a cycle after the shift; frozen fails (1 cell moved), 4,084 nets rerouted"
16d,fundao_caf_eco1,eco,-250.2,,27.9,0,0,,"repair kept off 1.0's cells, nets proved equal in function reused (430 cells copied)"
16e,fundao_caf_eco1,final,9.0,0,27.9,0,0,2873.3,"threshold swaps allowed on 1.0's cells, scan enable repaired, latch by its clock leaf (commit 5bfc442)"
16f,fundao_caf_eco1,signoff,27.7,0,8.8,0,0,2853.2,"record run of the ECO's sign-off on 5bfc442: SIGNOFF PASS 30; 552 added, 179 removed, 72 resized, 0 moved, 1,934 nets rerouted"
17a,all,signoff,27.7,0,8.8,0,0,2853.2,"release: make signoff --release from a clean clone at 2d6a6cf, lag_slice 29, fundao_caf 30, fundao_caf_eco1 31 SIGNOFF PASS, every own script passes, 2,571 s; tagged v1.1"
18a,lag_slice,signoff,38.5,0,9.8,0,0,2661.1,"baseline of 1.2: 1.1 folded into the RTL, no gates, 1.0's flow (afeefb2); SIGNOFF PASS 29, power 42.98 mW"
18b,fundao_caf,signoff,73.3,0,11.4,0,0,2896.7,"baseline of 1.2: 28 checks pass, levels fails from an RTL edit during the run; power 351.43 mW, access_rdata mux +177.5 ps"
19a,lag_slice,clock,,,,,,,"macro gates hung above the nearest leaf with the wrapper's ICGx1: macro pins about 180 ps after the registers; dropped"
19b,lag_slice,clock,,,,,,,"macro gates hung beside the leaf's feed: macro pins about 60 ps late; dropped for gates on the register tree, ICGx3"
19c,fundao_caf,clock,,,,,,,"gated nets and register net in one tree run: top registers spread over 212 ps; dropped for two steps (16 ps)"
19d,lag_slice,signoff,27.9,0,9.6,0,0,2703.5,"gated partition (27 gates): SIGNOFF PASS 28, power 16.37 mW (goal 19.3), figures recorded"
19e,fundao_caf,signoff,69.4,0,12.0,0,0,3086.4,"gated top (42 gates): SIGNOFF PASS 29, power 135.22 mW (goal 160.0), figures recorded; flat +22.8/+9.8 ps"
20a,both,test,,,,,,,"surviving mutants of sign-off's draws: five killed by new make test steps (FFT schedule checker, fft_abort run, FFT unit bench), one unobservable; make test 31 steps in 615 s"
21a,both,signoff,69.4,0,12.0,0,0,3086.4,"release: make signoff --release from a clean clone at f6f2936, lag_slice 29 and fundao_caf 30 SIGNOFF PASS, every own script passes, 1,751 s; tagged v1.2"
22a,lag_slice,final,-85.8,-8428.5,9.9,,,2754.0,"release 1.2's partition read at 0.868 ns (flow extraction): 248 endpoints below zero, ripple carry chains from synthesis at 976.6 ps"
22b,fundao_caf,final,-48.5,-1073.5,,,,3086.4,"release 1.2's top read at 0.868 ns: merger divider, threshold compare, sample port (hold buffers on setup paths); flat -85.8 ps"
23a,both,final,24.2,0,9.7,0,,,"synthesis and layout at 0.868 ns: partition placed -12.9, routed +25.6; top placed -66.9 (no setup repair at placement), routed +24.2; hold buffers 3.15%/3.15%"
23b,fundao_caf,final,29.4,0,8.0,0,,,"setup repair at the top's placement: placed +39.8, routed +29.4; flat +25.6/+8.0 ps; insertion 512.9, skew 50.6 ps"
23c,both,final,36.1,0,10.4,0,,,"replica budgets 420/500 ps: partition +21.7 placed, +37.5 routed; top -2.7 placed (scan pass-through -91.5 before repair), +36.1 routed; hold buffers 3.35%/3.46%; tops signed off at both grades (29 checks each)"
23d,both,final,32.8,0,9.6,0,,,"scan budgets kept at 560/600 ps, chains stitched by clock branch: partition +24.8 placed, +32.8 routed; top +46.0 placed, +36.7 routed; hold buffers 2.77%/1.37%; flat +32.8/+9.6 ps"
24a,both,signoff,48.2,0,9.5,0,0,2973.4,"release: make signoff --release from a clean clone at 8a477b2, lag_slice and lag_slice_1152 29, fundao_caf and fundao_caf_1152 30 SIGNOFF PASS; own scripts pass at both grades but the model check (reg_wdata[21], 6.3/5.1 ps against 5 ps); 3,565 s; tagged v1.3"
24b,both,test,,,,,,,"make test under .ci/run with an empty HOME at 8a477b2: 36 steps pass in about 12 minutes"
25a,both,final,19.3,0,9.8,0,0,,"spare cells at both levels (9 clusters in the partition, 10 along the spine): layout as 25b, but each tie cell shared its name with its net, which sign-off's netlist reader refused"
25b,both,final,19.3,0,9.8,0,0,,"spare cells, tie cells named tielo/tiehi: partition +30.0 placed, +19.3 routed, 58.32% placed (58.13% without spares); top +40.9 placed, +41.2 routed; hold buffers 2.62%/3.37%; chains 1402/1403 and 963/964/964/1045, scan shift passes"
26a,fundao_caf,route,41.3,0,13.6,0,0,,"H-tree trunk routed alone before the other nets: tap skew 2.1/1.1 ps SS/FF (was 11.7/9.9 at route); mirrored trunk nets within 0.92 um a layer; hold cells 2.41% (was 1.12%)"
26b,fundao_caf,final,44.2,0,15.9,0,0,,"final of 26a: tap skew 2.1/1.1 ps SS/FF (was 9.3/7.5), latest register 455.4 ps SS, register spread 18.1 ps; hold FF +15.9 ps, hold cells 2.48% (was 1.37%); make htree-fundao_caf passes with the per-layer mirror check"
27a,fundao_caf,final,50.5,0,13.0,,0,3001.9,"register port inputs and host_clk held to M6-M7 at route: model check worst reg_addr[4] -5.94/+5.88 ps at SS against 5 ps, packed M7 wires of 23 to 25 fF; reverted"
27b,fundao_caf,final,52.7,0,11.7,,0,2996.8,"27a plus three times the spacing on M6-M7: worst reg_addr[4] -5.98/+5.22 ps, detours to 130 um, smp/res output setup -5.3 ps through the core clock's boundary wire; reverted"
27c,fundao_caf,final,41.5,0,11.6,,0,2999.8,"27a with 0.16 um wires on M6-M7: 48 nets off their layers, worst reg_wdata[17] -11.54/+10.33 ps at SS and over at FF, smp/res -5.6 ps; reverted"
27d,fundao_caf,final,20.1,0,8.3,,0,2998.8,"six port rows at the south end of the centre channel, 48 register input buffers within 1.55 um of their pins: model check (run as a copy that excuses the spare cells' open outputs) passes at both grades, every register input +1.3/-1.5 ps SS; final stage stops on the H-tree level-1 mirror rule (3.94 um of M6), setup +20.1 ps against +44.2; reverted"
28a,fundao_caf,final,36.7,0,11.6,,0,2973.4,"release 1.3's top measured on the final extraction: 70 of its 484 hold buffers needed in func and shift (69 with sign-off's parasitics), 336 unneeded on partition outputs into the merger's fetch registers, padded at the route stage on global-route estimates"
28b,fundao_caf,final,36.7,0,8.1,0,0,2939.8,"eco stage takes out the hold buffers that the extracted route does not need and routes their nets again: 484 to 70 (1.37% to 0.24%), hold +14.5/+8.1 ps SS/FF in both modes against 5.0 ps, setup unchanged; sign-off hold +24.4/+8.0 ps"
29a,both,signoff,49.1,0,10.0,0,0,2979.7,"release 1.4 candidate, make signoff --record at ca93e36: four configurations SIGNOFF PASS; flat timing stopped on the spare gates open outputs and passed once fixed (b183455); model check listed miss reg_wdata[23] 5.37 ps; not yet run clean with --release"
30a,both,signoff,49.1,0,10.0,0,0,2979.7,"release: make signoff --release from a clean clone at 9282e1d, lag_slice and lag_slice_1152 29, fundao_caf and fundao_caf_1152 30 SIGNOFF PASS; own scripts pass but the listed model check; GDS digests equal; 2,235 s; tagged v1.4"
31a,fundao_caf,eco2,31.9,0,11.3,0,0,2979.7,"release 1.5 ECO as first written: 13 spares, 31 nets touched, 0 markers; design review found 5 pins over the 320 ps slew limit (eco_clear 137 um, WEAK_SEEN QN 92 um, up to 476.8 ps) and 6 neighbours changed unseen"
31b,fundao_caf,eco2,42.1,0,11.4,0,0,2979.7,"spare BUFx4 repeaters on eco_clear and the WEAK_SEEN read, slew/cap stop and net-by-net route comparison in the stage: 15 spares, 33 nets touched plus 5 neighbours, 0 violators; GDS differs from 1.4 on M1-M5 and V1-V4 only; both stops seen to fail"
32a,fundao_caf,test,,,,,,,"release 1.5 RTL mutants: default draw 47 caught, 3 equivalent, survivors 1, 96, 106 outside the ECO; 47 hand mutants of the ECO lines, the abort-at-record trial in weak_seen kills res_valid stuck 1, lag_flat stuck 0 equivalent; ABORTED set by an ABORT after the record entered the port register (open); design check 14 runs over 12"
33a,fundao_caf_eco2,signoff,41.2,0,11.3,0,0,2979.7,"release 1.5 ECO, make signoff --record at dceb174: release 1.4 four configurations SIGNOFF PASS; fundao_caf_eco2 and _1152 SIGNOFF FAIL on design only (14 bench runs, at most 12), frozen, equiv, gatesim and goals pass (38 nets rerouted); own checks on the ECO pass but the listed model check (reg_wdata[23] 5.37 ps)"
34a,both,signoff,41.2,0,10.0,0,0,2979.7,"release: make signoff --release from a clean clone at cddf747, lag_slice and _1152 29, fundao_caf and _1152 30, fundao_caf_eco2 and _1152 31 SIGNOFF PASS; own scripts pass but the four listed model checks; GDS digests equal to 1.4's and to the ECO's; 4,201 s; tagged v1.5"
35a,fundao_caf,final,38.1,0,9.5,,0,2990.1,"host spares: spare_host, 4 host_clk flops and a grid cluster's gates at the register port, on chain 19's host segment (1045 to 1049); scan shift ends with both resets, core reset alone fails with reg_ack high; against 9554054 top setup +44.2 to +38.1 SS, hold +31.0 to +19.8 SS and +11.3 to +9.5 FF; lockup window and H-tree unchanged; no sign-off"
36,fundao_caf,final,44.2,0,11.3,,0,2999.7,"main branch rebuilt from an empty build folder: model check reg_wdata[23] -5.37 ps SS, 4 of 48 register port inputs over 5 ps at both grades; level-1 mirror 0.05 um"
36a,fundao_caf,route,12.4,0,22.5,,0,3235.4,"27d's floorplan and placement commits on the current flow: global placer's wire estimate +6.3%, setup at global route -84.8 ps before repair; level-1 mirror fault 3.94 um on M6 as in 27d, the trunk's own first pass within 0.84 um; final not run"
36b,fundao_caf,final,59.7,0,9.6,,0,2983.8,"27d's port rows kept out of the global placement: wire estimate the main branch's, level-1 mirror 0.05 um, model check passes at both grades (register port inputs +1.5/-1.7 ps SS), flat hold FF +4.5 ps (was +10.2), sign-off slack +58.5/+11.3 ps at 1.152 GHz"
37a,fundao_caf,final,34.0,0,9.2,,0,2990.1,"release 2.0 RTL with hooks, host spares and port rows merged: flow timing met, 100 hold buffers; flat hold FF -1.1 ps at scan_in[18] (func and shift), the flat-mean estimate 4.1 ps against 10.3 ps"
37b,fundao_caf,final,33.9,0,19.0,,0,,"hold margin of the whole repair +7 ps: 960 hold buffers, 860 of them not needed at the flow's margin; dropped"
37c,fundao_caf,final,34.0,0,12.0,,0,2973.8,"core inputs' minimum input delay -7 ps during the ECO stage's repair: 132 hold buffers all needed, flat hold FF +9.9 ps, model check within 2.3 ps at both grades; sign-off --record failed lvs (an n-well island in the port rows without fill)"
37d,fundao_caf,signoff,42.7,0,11.4,0,0,2973.8,"port rows filled before the blockages' fill gap: lvs passes; fundao_caf and _1152 29 checks SIGNOFF PASS with --record, lag_slice and _1152 28 PASS; digests written"
38a,both,signoff,42.7,0,10.0,0,0,2973.8,"release: make signoff --release from a clean clone at 6bec0ee beside the project, lag_slice and _1152 29, fundao_caf and _1152 30 SIGNOFF PASS, lock compared; every own script passes, pending empty; GDS digests equal to the committed 2.0 ones; 2,761 s; tagged v2.0"
39a,lag_slice_tall,place,,,,,,,"square outline's settings: macros flush with the east edge are off the site grid, the macro check stops placement; east column snapped down"
39b,lag_slice_tall,final,32.6,0,10.7,0,0,2722.6,"tall partition at 868 ps with the base's budgets: first route clean, register insertion 188.7 ps SS"
39b,fundao_caf_square,eco,,,,,566,,"spine 23.76 um from the derivative's placed cells (2,860.3 um2); 552 M5 shorts at the lower row's pins, M6 track 24 nm inside the edge; ECO stage stopped"
39c,fundao_caf_square,route,,,,,570,,"lower row lifted 0.54 um and spine 24.30 um: lower row clean, upper row's track 16 nm inside, shorts there"
39d,fundao_caf_square,eco,43.5,0,7.4,0,0,,"lifted lower row, spine 23.76 um: tracks 40 and 32 nm inside, 0 markers; derived input hold allowance 3.0 ps; port shares measured for the tall partition's budgets"
40a,lag_slice_tall,signoff,128.2,0,9.3,0,0,2698.1,"derived budgets: sign-off without --record fails sdc in the shift mode on the base's shift budgets; the shift SDC takes the outline's 1.024 GHz budgets"
40b,fundao_caf_square,eco,22.4,0,8.8,0,0,2895.0,"ECO trim with a 1 ps guard over the hold margin: 82 hold buffers kept (75 needed), no second repair (without it 373 were put back)"
40c,square,signoff,35.8,0,8.6,0,0,2895.0,"sign-off --record: lag_slice_tall and _1152 28 checks, fundao_caf_square and _1152 29, SIGNOFF PASS; every own script passes on the derivative; base GDS equal to release 2.0's digests; derivative digests written"
41a,all,signoff,35.8,0,8.6,0,0,2895.0,"release: make signoff --release from a clean clone at b8e5af9 beside the project, all eight configurations SIGNOFF PASS (29 and 30 checks), lock and record compared; every own script passes on both outlines, pending empty; base GDS equal to release 2.0's digests, derivative's to release 2.1's; 4,714 s; tagged v2.1"
42a,lag_slice,budgets,,,,,,,"port budgets derived on release 2.1's base layouts from each level's own reference: offsets -5.7 to -3.8 ps SS, -10.5 to -9.7 ps FF; 410/430/530/530/620 and 360/370/480/480/560 ps; outputs at 1.152 GHz 54.7 ps left after the offset, budget 560 ps"
42b,lag_slice_tall,budgets,,,,,,,"the same on the square: offsets +1.5 to +2.1 ps SS, -6.8 to -6.4 ps FF; 360/440/460/520/630 and 300/380/400/470/570 ps; early sign-off fails sdc until signoff/lag_slice*.toml take the new budgets"
43a,fundao_caf,final,44.2,0,11.3,,,2999.7,"release 1.5 (cddf747) rebuilt from an empty build folder, GDS equal to release 1.4's digests; flat FF insertion 261.7, skew 23.7 ps, latest FF clock pin a top register (u_preamble); chain 3 BUFx4_R"
43b,fundao_caf,final,39.6,0,7.4,,,2990.2,"release 2.0's RTL alone on release 1.5 (506f640): flat FF insertion 258.8, skew 20.8 ps; tree alone 311.1 ps SS, chain 4 (last BUFx2_L)"
43c,fundao_caf,final,38.1,0,9.5,,,2990.1,"host spares alone (64ea5df), run 35's layout: flat FF insertion 266.8, skew 29.1 ps; chain 3 (last BUFx5_R)"
43d,fundao_caf,final,59.7,0,9.6,,,2983.8,"port rows alone (b2daafe), run 36b's layout: flat FF insertion 263.3, skew 26.2 ps; chain 3 (last BUFx5_R)"
43e,fundao_caf,final,44.2,0,11.3,,,2999.7,"layout commands as procedures alone (682180b): final DEF byte-equal to 43a's"
43f,fundao_caf,final,36.5,0,6.4,,,2991.4,"RTL and host spares merged (61c0de8): flat FF insertion 264.3, skew 26.0 ps; chain 4 (last BUFx2_L)"
43g,fundao_caf,final,36.5,0,6.4,,,2991.4,"the same with the procedures merged (435ca1f): the same figures as 43f"
43h,fundao_caf,final,34.0,0,9.2,,,2991.6,"port rows merged (49ea7e8): flat FF insertion 268.7, skew 30.6 ps, release 2.0's clock; latest FF clock pin u_merger.u_buffer.g_entry[7], head 3.0 ps later at FF through a fourth chain buffer (BUFx2_SL), branch 3.9 ps longer"
43i,fundao_caf,final,34.0,0,12.0,,,2994.1,"input hold allowance and fill (afaec35, cb80767): release 2.0's layout and its FF figures 268.7 and 30.6 ps; growth from 1.5 is the top's register tree landed at SS only, a consequence of the new netlist, host spares and port rows, no script at fault"
43j,fundao_caf,final,34.0,0,12.0,,,2994.1,"trunk buffers at their points of the geometry (018c300): base clock and final DEF byte-equal to release 2.0's"
43k,both,route,,,,,,,"pin access trial on one abstract (runs/43-pin-access.tcl), every inset 0 to 63 nm, base and tall, R0 and R180: clean exactly at 27 to 57 nm, a short on every net elsewhere (3,036 M5 shorts), as the via's 54 nm landing within the 84 nm pin gives"
44a,all,handoff,,,,,,,"hand-off SDCs that stand alone, on release 2.1's layouts through this branch's final stages: picks after the extraction (load-time picks were up to 4.9 ps off the mean); 12 reads alone equal to the final sessions at every port, 0 differences; renamed reference fails the read on both outlines; OpenSTA passes the functional reads and fails 3 of 4 shift reads on clocks lost behind the gates; again 12 reads with 0 differences after merging main at 6fc8ede and rebuilding both outlines"
45a,fundao_caf,eco,34.0,0,12.2,0,0,,"release 2.1's base with the flat sessions' derivation: allowance 8.43 ps (emulation 7.6 ps, 0.9 ps late on every instance), 144 hold buffers kept; trunk buffers at their points, no tap moved, clock DEF byte-equal to 2.0's"
45b,fundao_caf_square,eco,22.4,0,8.8,0,0,,"the same on the square: allowance 5.44 ps (emulation 3.8 ps); trim estimate error 0.33 ps (base 1.10 ps) with a 1 ps guard, so the guard is 1.5 ps on both"
45c,fundao_caf,eco,49.9,0,9.8,0,0,,"run record 42's budgets, synthesis on the released netlists: allowance 5.12 ps, final layout's offset 6.06 ps FF (0.94 ps, within the guard), 95 hold buffers, trim error 1.31 ps; flat hold +21.6 SS / +7.2 FF"
45d,fundao_caf_square,eco,29.3,0,8.0,0,0,,"the same on the square: allowance 4.10 ps, final offset 4.09 ps, 110 hold buffers, trim error 0.37 ps; flat hold +26.0 SS / +8.0 FF"
46a,all,signoff,36.1,0,7.7,0,0,2952.8,"sign-off --record at 19dd593: all eight configurations SIGNOFF PASS (28 and 29 checks), GDS of both outlines equal to release 2.2's digests, hand-off reads alone equal to the final sessions, every own script passes on both outlines; 5,435 s"
47a,all,signoff,36.1,0,7.7,0,0,2952.8,"release: make signoff --release from a clean clone at 8145c33 beside the project, all eight configurations SIGNOFF PASS (29 and 30 checks), lock and record compared; both outlines' GDS equal to release 2.2's digests; hand-off reads alone equal, renamed reference fails; every own script passes on both outlines, pending empty; 5,909 s; CI 94 passed in 22 min 29 s"
48a,fundao_caf,final,30.1,0,12.2,0,0,2968.3,"register port repair (8206426), new top of the base from the same scripts: allowance 10.13 ps (5.12 in 2.2), 190 hold buffers, worst 1.152 GHz path smp_valid to the ingress through three hold buffers"
48b,fundao_caf_square,final,45.7,0,8.0,0,0,2943.6,"the same on the square: allowance 4.27 ps, 77 hold buffers; partitions of both outlines equal to release 2.2 layer by layer"
49a,all,signoff,32.0,0,7.5,0,0,2968.3,"sign-off --record from a clean clone of 169a4e7: all eight configurations SIGNOFF PASS (28 and 29 checks), GDS of both outlines equal to release 2.3's digests, hand-off reads alone equal, every own script passes on both outlines; 6,231 s"
50a,all,signoff,32.0,0,7.5,0,0,2968.3,"release: make signoff --release from a clean clone of 492b4d7, all eight configurations SIGNOFF PASS (29 and 30 checks), lock and record compared; both outlines' GDS equal to release 2.3's digests; hand-off reads alone equal, renamed reference fails; every own script passes on both outlines, pending empty; 6,812 s; CI 95 passed in 28 min 36 s"
51a,fundao_caf,analysis,,,,,,,"documents only, no run: reset order at power-up and after scan shift (core_rst_n rises no earlier than one host_clk cycle plus two core_clk cycles after host_rst_n falls, 11.95 ns nominal) counted from the RTL with the request synchronizer resolving late; the integration notes' core_rst_n bullet gives the fifth host edge where the acknowledge synchronizer resolves late"

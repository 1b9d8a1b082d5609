run,commit,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
place-12-lanes,0e44389,12,placement repair,30.2,0,-9.7,,,9982,58846,ideal clocks; hold left for after the tree
place-10-lanes,112a634,10,placement repair,124.2,0,-6.5,,,8600,51455,ideal clocks; hold left for after the tree
cts-first,2b2e376,10,clock tree,39.3,0,10.0,,,9235,58190,macro clocks behind their registers by up to 29 ps; test-enable bound into reg_clk -143.3 ps
grt-first,2b2e376,10,global route,26.8,0,10.8,2 edges with free tracks,,9629,61456,union chains -366.8 ps before repair; test-enable bound -169.1 ps
fill-first,c0841e5,10,fill (failed),,,,,0,,,no LVT or SLVT filler in the fill list; then 20683 odd gaps that no approved filler closes
eco-always,c0841e5,10,GDS,,,,,0,9736,62718,ECO added 1262 hold buffers and rerouted 25425 nets unasked; sign-off slack +26.2 setup and +10.7 hold
route-10-lanes,6a672dd,10,GDS,26.5,0,10.2,2 edges with free tracks,0,9641,61456,ECO found nothing to repair; test-enable bound -97.1 ps; sign-off run full
signoff-10-lanes,6a672dd,10,sign-off,30.7,0,9.9,,0,9641,61456,SIGNOFF FAIL on structure crossings faults and record only; IR drop 2.00%; layout of route-10-lanes
route-held-sync,f072518,10,GDS,57.8,0,9.7,2 edges by one track after repair,0,9462,59783,reset synchronizers held beside their pins; 3 odd gaps closed by the three-site tap; flow figures
signoff-bfe,4b35f93,10,sign-off,66.9,0,10.1,,0,9462,59783,SIGNOFF PASS; IR drop 2.00%; layout of route-held-sync
cts-derates,b6c1049,10,routed,42.5,0,6.8,137 edges after repair,0,9661,62093,derived macro derates and timed scan enable; chains by location; hold repaired on the global routes
cts-max-skew,b6c1049,10,global route,19.1,0,10.2,142 edges after repair,,9997,66091,tree skew bound to 15 ps; 8484 hold buffers at global route; not taken
scan-gate,ba6d8e3,10,global route,22.9,0,10.7,55 edges after repair,,9292,57771,chains by clock gate; scan hops under the margin at the tree 2608 to 35
hold-missed-only,ba6d8e3,10,global route,45.2,0,6.3,1 edge after repair,,9071,55312,hold repair of missed endpoints only
grt-hold-m4,ba6d8e3,10,routed,84.2,0,10.3,310 edges after repair,0,9014,54816,hold at global route on the placement estimate; clock routed from M4; 1339 hold buffers in the ECO
grt-hold-m5,ba6d8e3,10,routed,74.0,0,5.4,2 edges after repair,0,8923,53539,the same with the clock on M5 to M7; older floorplan
hold-margin-15,ba6d8e3,10,routed,35.5,0,5.2,90 edges after repair,0,8962,54066,15 ps hold margin at the tree and global route; not taken
port-clocks-b,55b0f2e,10,routed,56.1,0,6.2,2 edges after repair,0,9202,56165,egress and ingress gates retapped against the mean; 1400 endpoints under the margin at the tree; reverted
route-eco-extraction,d07f4b6,10,GDS,7.9,0,3.7,388 edges after repair,0,9036,54781,ECO on the router's own extraction; layout of the sign-off run signoff-eco-extraction; flow figures
signoff-eco-extraction,d8a4537,10,sign-off,20.9,0,-2.5,,0,9036,54781,SIGNOFF FAIL on hold at FF (3 scan hops by up to 2.5 ps) and the reset crossings in shift; faults and record not current
route-hold-cause,cfe8594,10,GDS,9.5,0,2.2,388 edges after repair,0,9029,54671,ECO on the extraction with via resistance (192 hold buffers); layout of release 1.0; flow figures
signoff-hold-cause,cfe8594,10,sign-off,22.9,0,6.0,,0,9029,54671,every check passed but the kept timing models (earlier layout); figures recorded; IR 2.00%; power 99.7 mW
release-1.0,de01308,10,sign-off,22.9,0,6.0,,0,9029,54671,make signoff with the release bars from an empty build folder: SIGNOFF PASS and own checks pass; 31 minutes
eco-copied-cones,92e5d48,10,ECO route,-129.3,-1898.3,-12.5,,0,9062,54858,new registers on released gates and cones copied as synthesized; core reset root loaded; router's extraction; not taken
eco-gate-copies,92e5d48,10,ECO route,-8.2,-9.9,-12.6,,0,9062,54858,cones from released logic and nearest taps; copies of released gates (ICGx1) with 141.6 ps clock slew; router's extraction; not taken
eco-nearest-gate,92e5d48,10,ECO repair,-52.0,,-83.0,,0,9063,54944,own gates in the RTL clocked from the nearest gate of the module; via extraction before repair; 76 repair cells; not taken
eco-lane-disable,cf84731,10,GDS,24.5,0,-0.3,,0,9063,54868,own gates with the enable and clock of their released twin; via extraction before repair; 10 hold buffers; 197 cells added; release 1.1 layout
signoff-eco,cf84731,10,sign-off,31.8,0,6.2,,0,9063,54868,bfe_eco SIGNOFF PASS and figures recorded; 197 added 0 moved 0 resized; IR 2.00%; power 99.7 mW
release-1.1,31e0f5c,10,sign-off,31.8,0,6.2,,0,9063,54868,make signoff with the release bars from an empty build folder: SIGNOFF PASS for bfe and bfe_eco and own checks pass on both layouts; 72 minutes
place-bfe12,eebf4b2,12,placement repair,88.8,0,-10.5,,,10189.5,60691,first placement of bfe12 on its outline from 48% of its first synthesis (46116 cells); ideal clocks; hold left for the tree
route-bfe12,eebf4b2,12,GDS,15.9,0,2.6,59 edges over adjusted capacity with free tracks,0,11253,71098,global route -228.1 before and -46.0 after repair; routed ECO put 7617 hold buffers on egress pins; sign-off port skew 45.13 ps and hold -7.2 ps at FF; not taken
route-bfe12-balanced,90b162d,12,GDS,22.2,0,0.4,,0,10715,64812,egress gates brought to the mean arrival by 3 clock buffers; 1328 ECO hold buffers; sign-off setup +40.1 hold +0.9 port skew 38.7 ps; not taken for its hold margin
route-bfe12-margin,c5fe2d6,12,GDS,15.3,0,2.8,,0,10804,66044,routed ECO hold margin 10 ps; 2560 ECO hold buffers; release 1.2 layout
signoff-bfe12,c5fe2d6,12,sign-off,37.2,0,2.4,,0,10804,66044,all checks pass (faults again with the placed DEF present); port skew 42.2 ps SS; IR 2.06%; power 118.6 mW; figures recorded
release-1.2,779867b,10 and 12,sign-off,37.2,0,2.4,,0,10804,66044,make signoff with the release bars from an empty build folder: SIGNOFF PASS for bfe bfe_eco and bfe12 and own checks pass on the three layouts; 108 minutes
timing-bfe12-at-833,8e3306d,12,sign-off timing,-38.8,-249.4,2.4,,,10804,66044,released bfe12 layout timed at 833 ps by the sign-off slack clocks and sdc groups; 17 ingress endpoints miss; port skew 42.16 ps against 41.65; union chains +2.1
route-bfe12-1200,8f9abd8,12,GDS,29.0,0,7.8,310 edges over adjusted capacity by at most 3 tracks,0,10843.1,65990,grade at 833 ps with the ECO settings of bfe12; sign-off setup +36.2 hold +6.5 port skew 21.8 ps SS; not taken (ports read against the stage's register)
route-bfe12-1200-ports,8f9abd8,12,GDS,36.2,0,1.2,310 edges over adjusted capacity by at most 3 tracks,0,10789.5,65322,ingress balance to 15 ps and ports timed per corner with a 5 ps hold margin; sign-off setup +35.9 hold +2.1 port skew 22.0 ps SS; not taken for its hold margin
route-bfe12-1200-margin,8f9abd8,12,GDS,37.4,0,7.0,310 edges over adjusted capacity by at most 3 tracks,0,10844.2,66002,as -ports with a 10 ps hold margin; 1386 ECO hold buffers; release 1.3 layout
signoff-bfe12-1200,1ed6ab1,12,sign-off,34.4,0,6.1,,0,10844,66002,29 checks pass and faults 8 of 8 when run again after the drop-in fault patch got its first lines; port skew 22.1 ps SS against 41.65; IR 2.25%; power 128.3 mW; figures recorded; own checks pass
release-1.3,f0a2f54,10 and 12,sign-off,34.4,0,6.1,,0,10844,66002,make signoff with the release bars from an empty build folder: SIGNOFF PASS for bfe bfe_eco bfe12 and bfe12_1200 and own checks pass on the four layouts; 148 minutes
synth-bfe12-1200-revision,2ccb8a6,12,synthesis,-57.0,,,,,7605.9,46397,grade RTL with the revision field of tie cells (work tree before 39d0a46); synthesis estimate; netlist equal to the grade's RTL and the RTL to that of bfe12
place-bfe12-1200-spares-first,2ccb8a6,12,placement repair,,,,,,,,700 spares in 43 clusters (work tree before 39d0a46); floorplan check failed: chain 2 ended 155 um west of its half's easternmost register; scan stitch fixed
route-bfe12-1200-spares-first,2ccb8a6,12,GDS,0.0,0,7.1,,0,10943.2,66864,700 spares in 43 clusters and ECO hold margin 10 ps (work tree before 39d0a46); sign-off setup +4.85 hold +4.65 port skew 30.8 ps SS; ECO hold buffers 2150; not taken after the plan's review
place-bfe12-1200-spares,39d0a46,12,placement repair,52.2,0,-8.9,,,10271.5,62324,924 spares in 48 clusters with the ingress and residual classes; spare report and floorplan check pass
route-bfe12-1200-spares-m10,2ccb8a6,12,GDS,3.9,0,2.6,5 edges over adjusted capacity by at most 1 track,0,10852.0,65217,as the release layout with ECO hold margin 10 ps and no setup margin (work tree before 39d0a46); sign-off hold -0.21 ps FF on a scan hop and setup +1.51 ps; ECO hold buffers 198
hold-margin-bfe12-1200,39d0a46,12,sign-off timing,,,,,,,,ECO against sign-off hold slack on the worst 300 endpoints at FF: on the routed layout within 0.4 ps; at the repair up to 10.4 ps more (99% 6.6) on the m10 layout; margin set to 11 ps
route-bfe12-1200-spares,39d0a46,12,GDS,5.9,0,7.9,5 edges over adjusted capacity by at most 1 track,0,10857.1,65283,release 1.4 layout: ECO hold margin 11 ps and setup margin 10 ps; ECO hold buffers 263 (2000 in the layout); sign-off setup +4.57 hold +4.00; repeated exactly from its sources
signoff-bfe12-1200-spares,39d0a46,12,sign-off,4.6,0,4.0,,0,10857,65283,29 checks pass and faults 9 of 9 when run again with the drop-in fault's expected line made specific; port skew 21.2 ps SS; IR 2.26%; power 129.1 mW; figures recorded; own checks pass
release-1.4,bbded4e,10 and 12,sign-off,4.6,0,4.0,,0,10857,65283,make signoff with the release bars from an empty build folder: SIGNOFF PASS for bfe bfe_eco bfe12 and bfe12_1200 and own checks pass on the four layouts; 164 minutes
bench-bfe12-1200-eco,af36e39,12,bench,,,,,,,,sign-off bench coverage and mutants of the patched RTL: 16 bench items pass; lines and branches 100%; every mutant killed
route-bfe12-1200-eco-ties,af36e39,12,GDS,28.1,0,4.0,,0,10857.1,65283,metal-only change with the spare revision ties and the cluster TIEHI: 11 spares; 29 nets routed again with no marker; in_len[0] path +29.5 ps
signoff-bfe12-1200-eco-ties,af36e39,12,sign-off,28.1,0,4.0,,0,10857,65283,28 checks pass; goals fail on cells_added 3 and cells_removed 2 (tie cells with open outputs count as absent); fault command without its file; views and record not yet there
route-bfe12-1200-eco,ea81150,12,GDS,28.1,0,4.0,,0,10857.1,65283,release 1.5 layout: 8 spares; revision by swapping the two released ties' loads; 28 nets routed again with no marker; layers M1 to M7 and V1 to V6 change; in_len[0] path +4.6 to +29.5 ps
signoff-bfe12-1200-eco,ea81150,12,sign-off,28.1,0,4.0,,0,10857,65283,SIGNOFF PASS 31 checks with figures recorded; frozen base layers and V7 M8 V8 M9 unchanged; cells added removed moved resized 0; 29 nets rerouted; own checks pass
hold-margin-bfe12-1200-eco,ea81150,12,sign-off timing,,,,,,,,router timer against sign-off hold slack on the worst 300 endpoints at FF of the changed layout: median 0.00 ps; at most 1.28 ps; no repair ran so the 11 ps margin of release 1.4 stands
release-1.5-candidate,fe8796a,10 and 12,sign-off,,,,,0,,,make signoff with the release bars from an empty build folder: SIGNOFF PASS for bfe bfe_eco bfe12 and bfe12_1200 (lock N/A in the clone; signoff lock in the checkout LOCK PASS) and their own checks pass in 179 minutes; change layout rebuilt byte for byte; stopped before its sign-off
release-1.5-candidate-2,6f15181,10 and 12,sign-off,28.1,0,4.0,,0,10857,65283,make signoff with the release bars from an empty build folder with the lock compared: SIGNOFF PASS for bfe bfe_eco bfe12 and bfe12_1200 and their own checks in 222 minutes; bfe12_1200_eco FAIL on two planted faults whose commands read a routed netlist not yet written in a clean build; figures are those of bfe12_1200_eco
signoff-bfe12-1200-eco-fix,9338bf3,12,sign-off,28.1,0,4.0,,0,10857,65283,sign-off of bfe12_1200_eco again in the build of release-1.5-candidate-2 after the rule writes the netlist first: SIGNOFF PASS 32 checks and own checks pass in 48 minutes; not a clean five-level run
release-1.5,4be63a7,10 and 12,sign-off,28.1,0,4.0,,0,10857,65283,make signoff with the release bars from an empty build folder with the lock compared: SIGNOFF PASS for bfe bfe_eco bfe12 bfe12_1200 and bfe12_1200_eco and their own checks pass in 231 minutes; all five final DEFs equal to release-1.5-candidate-2; figures are those of bfe12_1200_eco; port reference spread traced at SS
route-bfe12-1200-lp-1,worktree before 7bd7cda,12,detailed route,41.4,0,-3.2,,,,,router timer; macro gates ICGx1 R took 73 ps at FF so macro leads -23 to +22 ps; stopped in the ECO
route-bfe12-1200-lp-2,worktree before 7bd7cda,12,routed ECO,-18.1,-18.1,2.6,,0,11104,68852,router timer; ICGx4 L macro gates; three zero flags of 64 and 128 bits miss the ingress budget on five OR levels
route-bfe12-1200-lp-3,worktree before 7bd7cda,12,final,11.3,0,8.4,,0,11125,68785,router timer; eight flags of 32 bits cleared in command slots; flag path with AND and three hold buffers
route-bfe12-1200-lp-4,worktree before 7bd7cda,12,final,3.0,0,8.7,,0,10819,65176,router timer; sixteen flags of 16 bits; flag path with five hold buffers
route-bfe12-1200-lp-5,worktree before 7bd7cda,12,final,-61.4,-163.1,4.6,,0,11252,69540,router timer; 32 flags of 8 bits; in_first to e1_address with six hold buffers
route-bfe12-1200-lp-6,7bd7cda,12,final,16.3,0,7.9,3,0,11113,69373,router timer; eight flags of 32 bits not cleared; sign-off failed clock slew at one macro gate buffer hung 290 um from its driver
route-bfe12-1200-lp-7,worktree before aaa9bbc,12,final,26.7,0,4.9,,0,,,router timer; macro hang limited to nets within 80 um: leads down to -15 ps at FF
route-bfe12-1200-lp-8,worktree before aaa9bbc,12,final,11.7,0,8.5,,0,,,router timer; gate buffer beside a far driver: leads 22 to 85 ps and no slew over the limit
route-bfe12-1200-lp,058fa08,12,final,30.9,0,5.9,7,0,10936,66718,router timer; run 9 with four grouped ingress spare clusters; a second build from the sources gave the same final DEF and views
signoff-bfe12-1200-lp-1,7bd7cda,12,sign-off,,,,,0,11113,69373,SIGNOFF FAIL: clock slew 0.369 ns at a macro gate buffer hung 290 um from its driver; spare report failed without its fault (ingress register 34 um from its clusters); no record row; 89.5 mW
signoff-bfe12-1200-lp,058fa08,12,sign-off,38.2,0,2.0,,0,10936,66718,SIGNOFF PASS 30 checks with --record on run 9; power 89.3 mW on the workload (release 1.5 129.1); hold at FF +2.0 ps on E5 to the egress skid; own checks pass
power-bfe12-1200-lp,fa76367,12,power script,,,,,,,,TT on the final netlists: whole run 127.93 to 89.26 mW (sign-off 129.14 and 89.30); rate window 172.95 to 158.19 mW (8.5% less); idle 122.86 to 82.05 mW; seen to fail on four bad inputs
release-1.6-first,8f3f0e0,10 and 12,sign-off,,,,,0,,,make signoff with the release bars from an empty build folder: the lp line failed on the shared source copy (fixed in fa76367); SIGNOFF PASS for bfe bfe12 and bfe12_1200 with DEFs equal to release 1.5; stopped in the sign-off of bfe_eco
route-bfe12-1200-lp-10,53fc1d0,12,final,21.0,0,-5.3,124,0,10861,66286,router timer; counter mend; spare report missed a residual register at 30.2 um (bound 27); gate of pair 2 lane 1 hung on the tree's second level: lead 184 ps at SS; sign-off timing read hold +4.0 ps at SS
route-bfe12-1200-lp-11,worktree before 5038a96,12,final,12.3,0,-3.6,,0,10965,67993,router timer; lead at SS added to the macro hang's measure: the far net went to pair 2 lane 0 instead (182 ps at SS); not kept
route-bfe12-1200-lp-12,worktree before 5038a96,12,final,7.9,0,-2.8,,0,10846,65441,router timer; four residual spare clusters by mean: the same register at 30.3 um; not kept
route-bfe12-1200-lp-13,5038a96,12,final,42.6,0,6.5,17,0,10928,66948,router timer; spare groups by Manhattan middle: residual 21.1 um and ingress 15.2 um; macro leads 22 to 74 ps at FF
power-bfe12-1200-lp-2,ab7b03f,12,power script,,,,,,,,TT on run 13 (counter mend): whole run 89.54 mW (sign-off 89.58); rate window 157.62 mW against 172.95 (8.9% less); idle 82.35 mW against 122.86
release-1.6,ab7b03f,10 and 12,sign-off,,,,,0,,,make signoff with the release bars from an empty build folder: SIGNOFF PASS for all six levels and every own check in 170 min; power comparison 8.9% less in the rate window; DEFs of bfe, bfe12, bfe12_1200 and bfe12_1200_eco equal release 1.5 and that of lp equals run 13; 203 min in all

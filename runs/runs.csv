run,record,rtl,stage,setup_worst_slack_ns,setup_tns_ns,hold_worst_slack_ns,route_overflow,drc,cell_area_um2,utilization_pct
trial-1,place-congestion,units before the branch-metric unit,place,-0.314,-0.525,-0.583,24,not routed,809282,53.1
trial-2,place-congestion,units before the branch-metric unit,place,0.095,0.000,-0.586,138,not routed,819232,53.4
trial-3,place-congestion,units before the branch-metric unit,place,0.013,0.000,-0.561,0,not routed,820677,53.5
trial-4,place-congestion,units before the branch-metric unit,place,-0.441,-10.353,-0.585,6,not routed,819312,53.4
trial-5,place-congestion,units before the branch-metric unit,place,0.229,0.000,-0.532,0,not routed,805900,53.3
full-1,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.356,-1.107,-0.631,15,not routed,1460260,53.4
full-2,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.350,-7.597,-0.611,0,not routed,1451079,53.4
full-3,first-synthesis,all units at 16 ACS units before 95997cd,place,-0.689,-8.246,-0.591,0,not routed,1444524,53.4
full-4,first-synthesis,95997cd at 8 ACS units,place,-1.062,-100.138,-0.547,1,not routed,1393457,53.6
full-5,first-synthesis,5bd29dc at 8 ACS units,place,-0.250,-3.497,-0.615,1,not routed,1416758,53.6
full-6,macro-halo,3d7e1aa at 8 ACS units,place,-0.099,-0.172,-0.601,0,not routed,1414085,53.6
backend-1,backend_first_route,units before the full detector,gds,0.662,0.000,0.040,0,routing 0; router 5536 on supply nets; deck not run,857980,53.3
backend-2,backend_first_route,units before the full detector,gds,0.586,0.000,0.057,0,deck not run,not taken,53.3
backend-3,backend_full_design,full design before d8e1c63,gds,0.173,0.000,0.087,0,routing 0; router 12013 on supply nets,1451000,not taken
grid-1,grid-rule-check,2182524 at 8 ACS units,route,0.549,0.000,0.075,0,router 0; deck metal and via tables 2918 M2.b at SRAM abutments,1440200,55.6
backend-4,backend_committed_design,7085494 with back end of 1cf2ebf,gds,0.359,0.000,0.051,0,router 0; deck not run,1421370,54.7
signoff-1,full-signoff-1,420eccd (RTL d8e1c63),signoff,0.312,0.000,0.070,0,deck back-end rules 2910 M2.b,not taken,53.7
signoff-2,full-signoff-2,3c4c4e2 (RTL d8e1c63),signoff,0.434,0.000,0.059,0,deck main rules 0; router 0,1433372,55.0
signoff-3,full-signoff-2,5f7f390 (RTL d8e1c63),signoff,0.197,0.000,0.055,0,deck main rules 0; router 0,1435493,55.0
signoff-4,full-signoff-2,6ff206c (RTL d8e1c63),signoff,0.394,0.000,0.051,0,deck main rules 0; router 0,1431988,54.9
signoff-5,full-signoff-2,2ac3797 (RTL d8e1c63),signoff,0.584,0.000,0.054,0,deck main rules 0; router 0,1444634,55.2
trial-ties-1,closure,d8e1c63 with ties taken off before global placement,route,0.335,0.000,0.049,240,not routed,1354542,53.4
trial-ties-2,closure,d8e1c63 with both decoders held in band L,place,-2.909,-6.511,-0.551,3381,not routed,1358430,53.5
trial-ties-3,closure,d8e1c63 with tie nets unbuffered in global placement,eco,0.421,0.000,0.076,2,router 0,1421056,55.0
signoff-6,full-signoff-2,aef0ac3 (RTL d8e1c63),signoff,0.319,0.000,0.078,2,deck main rules 0; router 0,1421056,55.0
signoff-7,full-signoff-2,c82e035 (RTL d8e1c63),signoff stopped at electrical,0.449,0.000,0.072,2,not run,not taken,not taken
signoff-8,full-signoff-2,036c771 (RTL d8e1c63),signoff,0.454,0.000,0.078,2,deck main rules 0; router 0,1419648,55.0
eco1-standin-1,eco1-standin,stand-in patch on d8e1c63,eco1 with sign-off logic and layout checks,0.454,0.000,0.078,not run,router 0,not taken,not taken
drc-extra-1,eco1,036c771 (release 1.0's GDS of signoff-8),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
eco1-trial-1,eco1,cf9fa57 with the level's configuration (RTL d8e1c63 and the patch),signoff of marengo_tjd_eco1 failed goals,0.454,0.000,0.079,not run,deck main rules 0; router 0,1424121,55.1
drc-extra-2,eco1,release 1.1's GDS of eco1-trial-1 (shapes equal to signoff-9's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
signoff-9,eco1,fe01e02 (RTL d8e1c63),signoff of marengo_tjd,0.454,0.000,0.078,2,deck main rules 0; router 0,1419648,55.0
signoff-9-eco1,eco1,b9875c4 (RTL d8e1c63 and the patch),signoff of marengo_tjd_eco1,0.454,0.000,0.079,incremental route,deck main rules 0; router 0,1424121,55.1
gating-trial,power-recovery-1.2,8984544 with the flow of the working tree (gated RTL 6460f1e),views,0.453,0.000,0.189,1,router 0,not taken,50.3
signoff-10,power-recovery-1.2,8984544 then e161440 (views only),signoff of marengo_tjd,0.454,0.000,0.053,1,deck main rules 0; router 0,1393187,54.4
drc-extra-3,power-recovery-1.2,release 1.2's GDS of signoff-10,kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
release-10,power-recovery-1.2,a5da613 in a worktree whose build folder linked to signoff-10's,release bars,not taken,not taken,not taken,not taken,not taken,not taken,not taken
signoff-11,power-recovery-1.2,f5a04a1 (clean clone; empty build folder),signoff of marengo_tjd,0.454,0.000,0.053,1,deck main rules 0; router 0,1393187,54.4
release-11,power-recovery-1.2,f5a04a1 (build of signoff-11),release bars,0.454,0.000,0.053,1,deck main rules 0; router 0,1393187,54.4
eco2-trial-1,eco2,d62c3cf (patch of d62c3cf on release 1.2's layout rebuilt from 0fe6e80),signoff of marengo_tjd_eco2 (failed: frozen electrical goals record),0.454,0.000,0.053,scratch route of the changed nets,deck main rules 0; router 0 on the routed nets,1393187,54.4
drc-extra-4,eco2,release 1.2's GDS rebuilt from 0fe6e80 (DEF equal to signoff-12's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
signoff-12,eco2,d722f15 (clean clone; empty build folder),signoff of marengo_tjd,0.454,0.000,0.053,1,deck main rules 0; router 0,1393187,54.4
signoff-12-eco2,eco2,4b42220 (same clone; layout of signoff-12),signoff of marengo_tjd_eco2,0.454,0.000,0.053,scratch route of the changed nets,deck main rules 0; router 0 on the routed nets,1393187,54.4
drc-extra-5,eco2,release 1.3's GDS of the build of bef7ec7 (DEF equal to signoff-12-eco2's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
release-12,eco2,4b42220 (build of signoff-12-eco2),release bars of marengo_tjd_eco2,0.454,0.000,0.053,scratch route of the changed nets,deck main rules 0; router 0 on the routed nets,1393187,54.4
speed-survey,speed-130,release 1.2's layout of signoff-12 (f5a04a1) timed at 7.69 ns,route,-0.406,-86.490,not taken,not taken,not run,not taken,not taken
speed-1,speed-130,8c00002 (release 1.3's function folded in) at 7.69 ns,eco,-0.235,-4.704,0.074,2,router 0,not taken,not taken
speed-2,speed-130,8c00002 with read registers in a strip and the offset at the tree stage,repair,-0.405,-2.075,0.027,not routed,not routed,not taken,not taken
speed-3,speed-130,8c00002 with the offset after the evening out,repair,-0.058,-0.070,0.042,4,not routed,not taken,not taken
speed-4,speed-130,8c00002 with read registers under their pins,eco,0.027,0.000,0.070,0,router 0,not taken,not taken
speed-4b,speed-130,speed-4 without the offset and with useful skew in the evening out,eco,-0.021,-0.060,0.050,2,router 0,not taken,not taken
speed-5,speed-130,3209f0c (lane select copies) with the flow of 5667c92,eco,0.260,0.000,0.084,1,router 0,not taken,not taken
speed-6,speed-130,3209f0c with the spare select nets renamed and hold margins 0.05 and 0.04,eco,0.232,0.000,0.088,0,router 0,not taken,not taken
speed-7,speed-130,a09711a (hold margin 0.07 at the ECO stage),eco,0.231,0.000,0.098,0,router 0,not taken,not taken
speed-8,speed-130,3b5ef90 (scan output gates kept from repair),eco,0.200,0.000,0.095,1,router 0,not taken,not taken
speed-9,speed-130,ed31fe0 (scan output gates at their ports),eco,0.304,0.000,0.095,1,router 0,not taken,not taken
signoff-13,speed-130,6a659d8 (clean clone; empty build folder),signoff of marengo_tjd_130 (failed: faults),0.142,0.000,0.059,0,deck main rules 0; router 0,1433367,55.3
signoff-14,speed-130,3b5ef90 (clean clone; empty build folder),signoff of marengo_tjd_130 (failed: electrical),0.168,0.000,0.043,1,deck main rules 0; router 0,1435483,55.4
signoff-15,speed-130,ed31fe0 (clean clone; empty build folder),signoff of marengo_tjd_130,0.214,0.000,0.051,1,deck main rules 0; router 0,1428807,55.2
drc-extra-7,speed-130,release 2.0's GDS of speed-9 (DEF equal to signoff-15's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
release-13,speed-130,91dc768 (build of signoff-15; clean clone started empty),release bars of marengo_tjd_130,0.214,0.000,0.051,1,deck main rules 0; router 0,1428807,55.2
area-1,area-recovery,fb436ed on the new outline alone (trial),repair,0.296,0.000,0.048,62 at placement,not routed,1408856,65.8
area-2,area-recovery,fb436ed with halos 20 um; spine 40 um; synthesis at high effort (trial),repair,-0.453,not taken,0.051,123 at placement,not routed,1401250,65.5
area-3,area-recovery,spine 80 um; leaf buffers at buf_4; ties per 120 um (trial),repair,0.218,0.000,0.052,3 at the route stage,not routed,1368626,65.3
area-4,area-recovery,area-3 without the placement's own buffering (trial),repair,0.199,0.000,0.047,1 at placement,not routed,1372405,65.1
area-5,area-recovery,area-3 with street corners; leaf buffers at buf_2; SRAM clock floor (trial),signoff --only (slack),0.047,0.000,0.029,1,router 0,1389602,65.4
area-6,area-recovery,b31351b with margins 0.12/0.08/0.08 ns (trial),signoff --only (slack; failed slack and electrical),-0.024,not taken,0.040,0,router 0,1380210,65.3
area-7,area-recovery,area-6 with read strips at every SRAM (trial),repair,0.002,0.000,0.051,202 at the route stage,not routed,1372907,65.3
area-8,area-recovery,51f4b17 (trial; DEF equal to signoff-16's),signoff --only (slack),0.099,0.000,0.055,0,router 0,1389054,65.3
signoff-16,area-recovery,648a106 (clean clone; empty build folder),signoff of marengo_tjd_compact (failed: faults; goals open),0.099,0.000,0.055,0,deck main rules 0; router 0,1389054,68.2
drc-extra-8,area-recovery,release 3.0's GDS of area-8 (DEF equal to signoff-16's and signoff-17's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
signoff-17,area-recovery,c59c77c (clean clone; empty build folder),signoff of marengo_tjd_compact (open: goals),0.099,0.000,0.055,0,deck main rules 0; router 0,1389054,68.2
release-14,area-recovery,b405e29 (clean clone; empty build folder; records after c59c77c),release bars of marengo_tjd_compact (failed: goals),0.099,0.000,0.055,0,deck main rules 0; router 0,1389054,68.2
clock-0,outline-and-clock-skew,c59c77c (rebuild; empty build folder),signoff --only timing,0.099,0.000,0.055,0,router 0,not taken,not taken
clock-1,outline-and-clock-skew,c59c77c's flow at 52% starting utilization (trial),eco (nominal extraction),0.115,0.000,0.094,0,router 0,not taken,not taken
clock-2,outline-and-clock-skew,evening out judged by skew alone on the compact die (trial),repair (stopped),not taken,not taken,not taken,not routed,not routed,not taken,not taken
clock-3,outline-and-clock-skew,evening out judged by skew alone at 52% (trial),repair (stopped),not taken,not taken,not taken,not routed,not routed,not taken,not taken
clock-4,outline-and-clock-skew,gated bank floor and ECO on sign-off's extraction on the compact die (trial),signoff --only timing,0.175,0.000,0.082,0,router 0,not taken,not taken
clock-5,outline-and-clock-skew,gated bank floor and ECO on sign-off's extraction at 52% (trial),signoff --only timing,0.141,0.000,0.079,0,router 0,not taken,not taken
signoff-18,outline-and-clock-skew,c321092 (clean clone; empty build folder),signoff of marengo_tjd_compact (failed: faults; goals open; own trunk check failed),0.141,0.000,0.079,0,deck main rules 0; router 0,1394758,56.2
signoff-19,outline-and-clock-skew,c57c446 (clean clone; empty build folder),signoff of marengo_tjd_compact (open: goals),0.141,0.000,0.079,0,deck main rules 0; router 0,1394758,56.2
drc-extra-10,outline-and-clock-skew,release 3.0's GDS of clock-5 (DEF equal to signoff-19's),kit's extra DRC rules alone,not run,not run,not run,not run,deck main and extra rules 0,not taken,not taken
release-15,outline-and-clock-skew,3fe044c (clean clone; empty build folder; records after c57c446),release bars of marengo_tjd_compact (failed: goals),0.141,0.000,0.079,0,deck main rules 0; router 0,1394758,56.2

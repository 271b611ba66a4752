run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-lanes6,fb85ecb,2_1_floorplan,,,,,,1670845
synth-lanes7,fb85ecb,2_1_floorplan,,,,,,1775518
synth-lanes8,fb85ecb,2_1_floorplan,,,,,,1874996
place-outline1,fb85ecb,3_5_place_dp,-4.682,-1326.073,-0.628,519.8,,1715813
place-outline2,2e9a57e,3_6_place_repair_timing,-1.210,-6.630,-0.004,458.6,,1723396
place-unchain,6512453,3_6_place_repair_timing,-0.507,-0.525,-0.004,458.6,,1722588
grt-probe,6512453,global route probe,-2.510,-146.530,,0,,1722588
cts-macro-tree,ec79cb2,4_1_cts (stopped in repair),-5.353,,-0.633,,,1833096
cts-sram-early,493684c,4_cts,-0.122,-0.7,0.100,,,
grt-old-rtl,493684c,5_1_grt (stopped in hold repair),-0.553,-3.2,,0,,
place-outline3,efb5df4,3_5_place_dp,,,,,,1773337
grt-adjust-065,efb5df4,5_1_grt (overflow),,,,4,,
grt-adjust-03,efb5df4,5_1_grt (stopped in hold repair),0.000,0.0,-0.965,0,,
grt-gate-clone,866b2e0,5_1_grt and repair,-0.075,-0.093,-0.011,0,,
route-1,866b2e0,6_final,-1.731,-79.81,0.026,0,5116,1899821
place-timing3,fa0a75e,3_6_place_repair_timing,-0.052,-0.052,0.001,,,1773337
route-repair-trial,f9f4840,5_2_route_repaired on route-1's route,-2.152,,,0,,
route2-place,581d98f,3_6_place_repair_timing,0.157,0.000,-0.018,,,
route2-cts,7ce9bea,4_cts,-0.254,,0.094,,,
route2-grt,62fb907,5_1_grt (after the hold session),-2.154,-29.835,-0.152,0,,
route2-route,62fb907,5_2_route_first (extracted),-2.243,,-0.181,0,,
route2-round1,62fb907,5_2_route_repaired (extracted),-1.332,,-0.195,0,,
route-2,e7eb9a4,6_final,-1.365,-11.82,-0.195,0,1678,1944792
eco-trial-1,24bb78a,eco 6_final on route-1,-4.571,-395.3,0.014,0,,
eco-trial-2b,5116809,eco 6_final on route-1,-2.414,,0.015,0,,
eco-route2,5116809,eco 6_final on route-2,-2.630,,-0.076,0,,
route3-place,c41b438,3_6_place_repair_timing,-0.205,-0.738,0.007,,,
route3-cts,c41b438,4_cts,-0.047,,0.084,,,
route3-grt,c41b438,5_1_grt (after the hold session),-0.306,-7.373,-0.196,0,,
route3-route,c41b438,5_2_route_first (extracted),-0.898,,-0.047,0,,
route3-round1,c41b438,5_2_route_repaired (extracted),-0.563,,0.072,0,,
route-3,c41b438,6_final,0.039,0.0,0.101,0,0,1948349
route3b-grt,8a9cf31,5_1_grt (stopped after it; room matched SCE pins before the tree),-0.952,,-0.324,,,
eco-route3-a,8a9cf31,eco 6_final on route-3,-1.110,-60.975,0.099,0,,
eco-route3-b,e68dc79,eco 6_final on route-3,-1.297,-59.394,0.100,0,,
route4-place,e68dc79,3_6_place_repair_timing (func),-0.160,-0.850,0.008,,,
route4-cts,e68dc79,4_cts (flow mode with the ECO room),-0.138,,0.078,,,
route4-grt,e68dc79,5_1_grt (after the hold session; flow mode),-0.775,-13.627,-0.218,0,,
route4-route,e68dc79,5_2_route_first (extracted; flow mode),-1.329,,-0.051,0,,
route4-round1,e68dc79,5_2_route_repaired (extracted; flow mode),-0.708,,-0.106,0,,
route-4,e68dc79,6_final,-0.063,-0.077,0.068,0,0,1943988
route-4m,a7ce424,6_final (route-4 round 2 + round 3),0.038,0.0,0.101,0,0,1944244
eco-route4,e68dc79,eco 6_final on route-4,-0.587,-6.369,0.091,0,0,
route-5,5602aab,6_final (make finish from a clean clone),0.038,0.0,0.101,0,,1944244
eco-4m-t1,5602aab+,eco final report on route-4m (working eco.tcl),-0.589,-8.094,0.048,0,,
eco-4m-t2,5602aab+,eco final report on route-4m (working eco.tcl),-0.295,-7.759,0.101,0,,
eco-4m-t3,5602aab+,eco final report on route-4m (working eco.tcl),-0.377,-7.760,0.059,0,,
eco-4m-t4,5602aab+,eco final report on route-4m (working eco.tcl),-0.346,-5.818,0.059,0,,
eco-4m-t5,5602aab+,eco final report on route-4m (working eco.tcl),-0.044,-0.371,0.062,0,,
eco-4m-t6,5602aab+,eco final report on route-4m (working eco.tcl),-0.043,-0.247,0.060,0,,
eco-5-t7,1c9e3cb,eco final report on route-5,-0.064,-0.667,0.061,0,,
eco-5-t8,1c9e3cb+,eco final report on route-5 (working eco.tcl),-0.071,-0.650,0.061,0,,
route-6,1c9e3cb,6_final (make signoff from a clean clone),0.038,0.0,0.101,0,0,1944244
eco-route6,1c9e3cb,eco 6_final on route-6 (make signoff),-0.064,-0.667,0.061,0,0,
eco-6-t9,d2e4fa4+,eco session after the first repair on route-6 (working eco.tcl; stopped),-0.139,,0.073,,,
eco-6-t10,d2e4fa4+,eco session after the first repair on route-6 (working eco.tcl; stopped),0.013,,0.075,,,
eco-6-t10b,d2e4fa4+,eco session after the first repair on route-6 (working eco.tcl; stopped),0.009,,0.076,,,
eco-6-t11,393a5ed,eco final report on route-6,0.037,0.0,0.075,0,,
route-7,393a5ed,6_final (make signoff from a clean clone),0.038,0.0,0.101,0,0,1944244
eco-route7,393a5ed,eco 6_final on route-7 (make signoff),0.037,0.0,0.075,0,0,
cts-tC,844bcd5+,4_1_cts on route-7's placement (buf_16 tree as release 1.0),0.053,,0.209,,,
cts-tB,844bcd5+,4_1_cts on route-7's placement (buf_4 to buf_16),0.015,,0.176,,,
cts-tA,844bcd5+,4_1_cts on route-7's placement (buf_2 to buf_8; buf_4 leaves),0.068,,0.199,,,
cts-tD,844bcd5+,4_1_cts on route-7's placement (as tA; 400 um spacing),-0.391,,0.163,,,
cts-tF,844bcd5+,4_1_cts on route-7's placement (buf_2 and buf_4),0.030,,0.079,,,
cts-tE,844bcd5+,4_1_cts on route-7's placement (buf_2 to buf_8; buf_2 leaves),0.024,,0.183,,,
cts-tL,9eca5b7,4_cts on route-7's placement (tE sized; data edges 1.5 ns),0.016,,0.125,,,
route-8,9eca5b7,4_cts (make signoff from a clean clone; stopped for the sizing session),-0.340,,0.069,,,
route-9,356a4fa,6_final (make signoff from a clean clone),0.018,0.0,0.095,0,0,1896030
eco-route9,356a4fa,eco 6_final on route-9 (make signoff),-0.013,-0.024,0.091,0,0,
cts-t10,d123ba8,5_1_grt on route-9's tree stage (balance after sizing; SRAMs hung again),-0.598,,-0.065,,,
route-10,6bac973,6_final (make signoff from a clean clone; base signed off, ECO stopped),0.018,0.0,0.098,0,0,1899861
eco-route10,62ac0b8,eco 6_final on route-10 (make eco-signoff; --release run),-0.073,-0.338,0.098,0,0,
eco-t1,fc4440a,eco on route-10's base (trial; stopped in the repair on its second extraction),-0.059,,,,,
eco-t2,21fd9da,eco 6_final on route-10's base (trial; flow's final report),-0.009,-0.014,0.100,,,
route-11,fc4440a,6_final (make signoff from a clean clone; base signed off and released; ECO stopped by hand),0.018,0.0,0.098,0,0,1899861
eco-route11,c63bc26,eco 6_final on route-11 (make eco-signoff; --record and --release),0.004,0.0,0.098,0,0,1903511
route-12,d62dc9f,6_final (make signoff from a clean clone; both revisions; --record and --release),0.018,0.0,0.098,0,0,1899861
eco-route12,d62dc9f,eco 6_final on route-12 (inside the same make signoff; --record and --release),0.004,0.0,0.098,0,0,1903511
eco160-route12,0a58081,eco on route-12's base at 6.25 ns (stopped after extraction 1; sign-off without drc and lvs),-0.749,-77.97,-0.006,0,,
route-13,11a7aae,5_2_route_repaired (make signoff from a clean clone; stopped after the first routed repair; t4 tree with the SRAMs as leaf drivers),-1.121,-5.501,,0,,
route-14,a00d707,6_final (make signoff from a clean clone; base flow only, sign-off not finished; flow's final extraction),-0.096,-0.272,0.053,0,,
route-15,a36c677,6_final (make signoff from a clean clone; ECO at 587ec63; sign-off figures of the base),0.011,0,0.054,0,0,
route-16,97ba350,6_final (make signoff from a clean clone; ECO at 68b3e05; sign-off figures of the base),0.011,0,0.054,0,0,
eco-route16,4593e02,6_final (route-16 ECO and make eco-fix; sign-off figures of the saturating revision),0.011,0,0.054,0,0,
route-17,46008fa,6_final (make signoff from a clean clone; sign-off figures of the base; netlist and DEF equal to route-16),0.011,0,0.054,0,0,
eco-route17,46008fa,6_final (route-17 ECO with make eco-fix; sign-off figures of the saturating revision; netlist and DEF equal to route-16),0.011,0,0.054,0,0,
antenna-trial,46008fa,6_final (copy of route-16 base with one antenna diode beside stimulus SRAM 2 A_ADDR[7] and its net routed again; not extracted),,,,0,0,
antenna-stage-base,08dd995,5_2_route_antenna (flow/antenna_macro.tcl of 08dd995 before its route-report stop was added; on a copy of route-17's 5_2_route_mended; 2 diodes; not extracted),,,,0,0,
antenna-stage-eco,08dd995,6_1_fill (flow/antenna_macro.tcl of 08dd995 before its route-report stop was added; with fill; on a copy of route-17's saturating 6_1_fill; 2 diodes; not extracted),,,,0,0,
antenna-check-route17,08dd995,6_final (make check-antenna on route-17's GDS of both revisions; 10 markers each; fails as it must),,,,,,
route-18,08dd995,6_final (make signoff from a clean clone; sign-off figures of the base; 2 diodes by the SRAM antenna stage),0.011,0,0.054,0,0,
eco-route18,08dd995,6_final (route-18 ECO with make eco-fix and make eco-antenna; sign-off figures of the saturating revision),0.011,0,0.054,0,0,
route-19,1b71b54,5_2_route_antenna (make signoff stopped in routing repair round 2 on a script fault; resumed from that round with 6dba956's scripts by hand and stopped in the finish step; 3 SRAM antenna diodes; setup and hold from round 3's extraction at slow),0.015,,0.051,0,0,
route-20,8609c89,6_final (make signoff from a clean clone; sign-off figures of the base; 3 SRAM antenna diodes; make check-antenna fails on one gate at 200.01),0.015,0,0.051,0,0,
eco-route20,8609c89,6_final (route-20 ECO with make eco-fix and make eco-antenna; sign-off figures of the saturating revision; make check-antenna fails on the same gate),0.016,0,0.050,0,0,
route-21,b028a36,6_final (make signoff from a clean clone stopped in the saturating revision's ECO before sign-off; base figures from the flow's final timing; 33 antenna diodes; make check-antenna passes the base with 0 markers; overflow and router violations not read),-0.008,-0.008,0.060,,,
route21-fix-trial,b028a36,6_final (route-21's base stages with make route-fix (added after b028a36) by hand; 1 buffer and 1 more antenna diode; flow's final timing; overflow and router violations not read),0.015,0,0.060,,,

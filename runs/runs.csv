run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-lanes6,fb85ecb,2_1_floorplan,,,,,,1670845
synth-lanes7,fb85ecb,2_1_floorplan,,,,,,1775518
synth-lanes8,fb85ecb,2_1_floorplan,,,,,,1874996
place-outline1,fb85ecb,3_5_place_dp,-4.682,-1326.073,-0.628,519.8,,1715813
place-outline2,2e9a57e,3_6_place_repair_timing,-1.210,-6.630,-0.004,458.6,,1723396
place-unchain,6512453,3_6_place_repair_timing,-0.507,-0.525,-0.004,458.6,,1722588
grt-probe,6512453,global route probe,-2.510,-146.530,,0,,1722588

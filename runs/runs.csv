run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
part-place-3cac393,place,0.160,0.000,-0.014,0,,9261
top-place-3cac393,place,0.000,0.000,-0.012,3952,,91913
part-place-stitched,place,0.159,0.000,-0.027,0,,9262
top-place-channels,place,-0.154,-0.831,-0.016,7615,,92212
top-place-stitched,place,-0.080,-0.212,-0.012,4894,,91928
part-route-3cac393,gds,0.130,0.000,0.007,0,0,9593
top-place-corridors,place,-0.028,-0.028,-0.016,1803,,92072
top-place-axi-band,place,0.001,0.000,-0.014,3195,,92061
top-place-m7-quarter,place,0.003,0.000,-0.016,1803,,92072
part-route-rtl,gds,0.152,0.000,0.006,0,0,9692
part-eco-slew,gds,0.152,0.000,0.006,,0,9693
top-grt-channel,grt,-0.166,-3.129,0.009,0,,
top-route,gds,-0.036,-0.688,-0.016,0,0,94230
top-route-eco,gds,-0.098,-1.036,-0.000,0,0,94249
top-rtl-pairing,place,-0.124,-0.124,-0.016,0,,93673
top-eco-fast-hold,finish,-0.001,-0.001,0.001,,,
top-grid-ir,place,,,,,,
part-ir-grid,gds,,,,,,
top-route-grid,gds,-0.008,-0.009,0.005,0,0,94659
make-signoff-clean,gds,-0.098,-1.036,-0.000,0,0,94249
top-eco-clock-round4,gds,0.000,0.000,-0.021,,0,94504
top-eco-clock,gds,0.001,0.000,-0.007,,0,94513
top-eco-slew,gds,0.001,0.000,0.005,,0,94515
top-eco-chain-trial,eco-clock-round,-0.119,,-0.040,,,
part-outline,gds,0.118,0.000,0.006,0,0,9707
top-outline,grt,-0.062,-0.077,-0.054,0,,
top-outline,route,-0.012,,-0.054,0,0,
top-outline,eco,0.008,,-0.016,,,
top-last,signoff,0.007,0.000,0.004,0,0,7185
top-clock-trial,grt,-0.023,,-0.017,0,,
part-defects,signoff,0.089,0.000,0.006,0,0,18725
top-defects,grt,-0.018,,0.010,0,,
top-defects,eco,0.005,,0.005,,,
top-defects,signoff,0.008,0.000,0.005,0,0,139233
release-1.0,signoff,0.008,0.000,0.005,0,0,139233

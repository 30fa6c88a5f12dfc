run,level,step,wall_min,cpu_min,threads
part-outline,mub_part,1_1_yosys_canonicalize,0.06,0.06,8
part-outline,mub_part,1_2_yosys,0.83,0.85,8
part-outline,mub_part,1_synth,0.30,0.29,8
part-outline,mub_part,2_1_floorplan,0.63,0.68,8
part-outline,mub_part,2_2_floorplan_macro,0.27,0.27,8
part-outline,mub_part,2_3_floorplan_tapcell,0.31,0.29,8
part-outline,mub_part,2_4_floorplan_pdn,0.29,0.28,8
part-outline,mub_part,3_1_place_gp_skip_io,0.25,0.25,8
part-outline,mub_part,3_2_place_iop,0.28,0.27,8
part-outline,mub_part,3_3_place_gp,3.69,9.03,8
part-outline,mub_part,3_4_place_resized,1.27,1.63,8
part-outline,mub_part,3_5_place_dp,1.21,1.43,8
part-outline,mub_part,4_1_cts,1.66,2.84,8
part-outline,mub_part,5_1_grt,3.75,16.02,8
part-outline,mub_part,5_2_route,18.97,132.35,8
part-outline,mub_part,5_3_fillcell,0.28,0.28,8
part-outline,mub_part,6_1_fill,0.28,0.28,8
part-outline,mub_part,6_1_merge,0.12,0.12,8
part-outline,mub_part,6_report,2.56,3.17,8
top-outline,mub_top,1_1_yosys_canonicalize,0.08,0.08,8
top-outline,mub_top,1_2_yosys,0.94,0.93,8
top-outline,mub_top,1_synth,0.28,0.28,8
top-outline,mub_top,2_1_floorplan,0.52,0.60,8
top-outline,mub_top,2_2_floorplan_macro,0.23,0.23,8
top-outline,mub_top,2_3_floorplan_tapcell,0.26,0.25,8
top-outline,mub_top,2_4_floorplan_pdn,0.31,0.29,8
top-outline,mub_top,3_1_place_gp_skip_io,0.24,0.24,8
top-outline,mub_top,3_2_place_iop,0.26,0.25,8
top-outline,mub_top,3_3_place_gp,8.16,17.79,8
top-outline,mub_top,3_4_place_resized,6.00,14.35,8
top-outline,mub_top,3_5_place_dp,2.12,2.54,8
top-outline,mub_top,4_1_cts,5.74,7.94,8
top-outline,mub_top,5_1_grt,68.30,100.38,8
top-outline,mub_top,5_2_route,75.37,514.80,12
top-outline,mub_top,5_3_fillcell,0.34,0.34,8
top-outline,mub_top,5_4_5_3_fillcell_extract,0.83,0.83,8
top-outline,mub_top,5_4_5_4_eco1_repair,5.50,8.97,8
top-outline,mub_top,5_4_5_4_eco1_route,48.12,314.78,8
top-outline,mub_top,5_4_5_route_repair,6.08,10.27,8
top-outline,mub_top,5_4_5_route_route,47.60,307.08,8
top-outline,mub_top,5_4_5_route_skew,3.16,4.87,8
top-outline,mub_top,6_1_fill,0.30,0.30,8
top-outline,mub_top,6_1_merge,0.34,0.33,8
top-outline,mub_top,6_report,10.39,10.65,8
top-last,mub_top,5_5_route_last,20.56,42.56,8
top-last,mub_top,5_5_route_route,34.39,295.99,12
top-last,mub_top,6_1_fill,0.25,0.25,8
top-last,mub_top,6_1_merge,0.34,0.34,8
top-last,mub_top,6_report,10.56,10.81,8
top-clock-trial,mub_top,2_1_floorplan,0.36,0.41,8
top-clock-trial,mub_top,2_2_floorplan_macro,0.30,0.27,8
top-clock-trial,mub_top,2_3_floorplan_tapcell,0.29,0.27,8
top-clock-trial,mub_top,2_4_floorplan_pdn,0.34,0.32,8
top-clock-trial,mub_top,3_1_place_gp_skip_io,0.28,0.26,8
top-clock-trial,mub_top,3_2_place_iop,0.30,0.29,8
top-clock-trial,mub_top,3_3_place_gp,6.28,13.10,8
top-clock-trial,mub_top,3_4_place_resized,5.26,14.07,8
top-clock-trial,mub_top,3_5_place_dp,0.85,0.84,8
top-clock-trial,mub_top,4_1_cts,5.64,8.56,8
top-clock-trial,mub_top,5_1_grt,39.74,61.75,8
part-defects,mub_part,1_1_yosys_canonicalize,0.06,0.06,8
part-defects,mub_part,1_2_yosys,0.64,0.67,8
part-defects,mub_part,1_synth,0.23,0.22,8
part-defects,mub_part,2_1_floorplan,0.50,0.57,8
part-defects,mub_part,2_2_floorplan_macro,0.23,0.23,8
part-defects,mub_part,2_3_floorplan_tapcell,0.22,0.22,8
part-defects,mub_part,2_4_floorplan_pdn,0.28,0.28,8
part-defects,mub_part,3_1_place_gp_skip_io,0.27,0.27,8
part-defects,mub_part,3_2_place_iop,0.25,0.25,8
part-defects,mub_part,3_3_place_gp,2.59,6.31,8
part-defects,mub_part,3_4_place_resized,0.98,1.38,8
part-defects,mub_part,3_5_place_dp,1.00,1.30,8
part-defects,mub_part,4_1_cts,1.64,2.93,8
part-defects,mub_part,5_1_grt,3.50,16.17,8
part-defects,mub_part,5_2_route,19.44,137.78,8
part-defects,mub_part,5_3_fillcell,0.28,0.28,8
part-defects,mub_part,5_4_eco,0.97,1.38,8
part-defects,mub_part,5_4_eco_extract,0.44,0.44,8
part-defects,mub_part,6_1_fill,0.21,0.21,8
part-defects,mub_part,6_1_merge,0.11,0.10,8
part-defects,mub_part,6_report,2.48,3.37,8
top-defects,mub_top,1_1_yosys_canonicalize,0.08,0.08,8
top-defects,mub_top,1_2_yosys,0.96,0.98,8
top-defects,mub_top,1_synth,0.28,0.28,8
top-defects,mub_top,2_1_floorplan,0.37,0.48,8
top-defects,mub_top,2_2_floorplan_macro,0.28,0.28,8
top-defects,mub_top,2_3_floorplan_tapcell,0.28,0.28,8
top-defects,mub_top,2_4_floorplan_pdn,0.34,0.34,8
top-defects,mub_top,3_1_place_gp_skip_io,0.29,0.29,8
top-defects,mub_top,3_2_place_iop,0.28,0.28,8
top-defects,mub_top,3_3_place_gp,5.17,12.26,8
top-defects,mub_top,3_4_place_resized,5.42,16.71,8
top-defects,mub_top,3_5_place_dp,0.78,0.78,8
top-defects,mub_top,4_1_cts,6.68,12.12,8
top-defects,mub_top,5_1_grt,51.49,79.94,8
top-defects,mub_top,5_2_route,48.08,450.08,12
top-defects,mub_top,5_3_fillcell,0.32,0.31,8
top-defects,mub_top,5_4_5_3_fillcell_extract,0.67,0.67,8
top-defects,mub_top,5_4_5_4_eco1_repair,7.98,16.77,8
top-defects,mub_top,5_4_5_4_eco1_route,27.60,267.18,12
top-defects,mub_top,5_4_5_4_eco1_skew,2.26,4.11,8
top-defects,mub_top,5_5_route_last,5.06,9.83,8
top-defects,mub_top,5_5_route_route,23.46,227.45,12
top-defects,mub_top,6_1_fill,0.20,0.19,8
top-defects,mub_top,6_1_merge,0.18,0.18,8
top-defects,mub_top,6_report,4.64,4.96,8
make-signoff,mub_part,1_1_yosys_canonicalize,0.04,0.04,8
make-signoff,mub_part,1_2_yosys,0.45,0.47,8
make-signoff,mub_part,1_synth,0.17,0.17,8
make-signoff,mub_part,2_1_floorplan,0.37,0.43,8
make-signoff,mub_part,2_2_floorplan_macro,0.17,0.17,8
make-signoff,mub_part,2_3_floorplan_tapcell,0.16,0.16,8
make-signoff,mub_part,2_4_floorplan_pdn,0.17,0.17,8
make-signoff,mub_part,3_1_place_gp_skip_io,0.16,0.16,8
make-signoff,mub_part,3_2_place_iop,0.16,0.16,8
make-signoff,mub_part,3_3_place_gp,1.76,4.54,8
make-signoff,mub_part,3_4_place_resized,0.68,0.96,8
make-signoff,mub_part,3_5_place_dp,0.65,0.85,8
make-signoff,mub_part,4_1_cts,1.08,1.98,8
make-signoff,mub_part,5_1_grt,2.37,10.95,8
make-signoff,mub_part,5_2_route,13.64,97.12,8
make-signoff,mub_part,5_3_fillcell,0.19,0.19,8
make-signoff,mub_part,5_4_eco,0.71,0.96,8
make-signoff,mub_part,5_4_eco_extract,0.28,0.28,8
make-signoff,mub_part,6_1_fill,0.17,0.17,8
make-signoff,mub_part,6_1_merge,0.07,0.07,8
make-signoff,mub_part,6_report,1.49,2.02,8
make-signoff,mub_top,1_1_yosys_canonicalize,0.05,0.05,8
make-signoff,mub_top,1_2_yosys,0.55,0.57,8
make-signoff,mub_top,1_synth,0.17,0.17,8
make-signoff,mub_top,2_1_floorplan,0.23,0.31,8
make-signoff,mub_top,2_2_floorplan_macro,0.18,0.18,8
make-signoff,mub_top,2_3_floorplan_tapcell,0.18,0.18,8
make-signoff,mub_top,2_4_floorplan_pdn,0.20,0.20,8
make-signoff,mub_top,3_1_place_gp_skip_io,0.17,0.17,8
make-signoff,mub_top,3_2_place_iop,0.18,0.18,8
make-signoff,mub_top,3_3_place_gp,3.45,8.82,8
make-signoff,mub_top,3_4_place_resized,3.10,10.09,8
make-signoff,mub_top,3_5_place_dp,0.45,0.45,8
make-signoff,mub_top,4_1_cts,3.84,6.96,8
make-signoff,mub_top,5_1_grt,29.20,47.51,8
make-signoff,mub_top,5_2_route,31.51,293.39,12
make-signoff,mub_top,5_3_fillcell,0.22,0.21,8
make-signoff,mub_top,5_4_5_3_fillcell_extract,0.48,0.48,8
make-signoff,mub_top,5_4_5_4_eco1_repair,5.43,11.10,8
make-signoff,mub_top,5_4_5_4_eco1_route,20.64,196.17,12
make-signoff,mub_top,5_4_5_4_eco1_skew,1.52,2.71,8
make-signoff,mub_top,5_5_route_last,3.81,7.13,8
make-signoff,mub_top,5_5_route_route,19.88,191.46,12
make-signoff,mub_top,6_1_fill,0.18,0.18,8
make-signoff,mub_top,6_1_merge,0.18,0.18,8
make-signoff,mub_top,6_report,4.52,4.77,8

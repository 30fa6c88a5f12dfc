name,figure,value
mub_part,bench_cycles,38911
mub_part,bench_updates_per_kcycle,1000
mub_part,bench_window_end_ns,26038.4
mub_part,bench_window_start_ns,11473
mub_part,cell_area_um2,4057.37
mub_part,core_area_um2,18064.1
mub_part,die_area_um2,18725.3
mub_part,excepted_endpoints,0
mub_part,exceptions,2
mub_part,hold_slack_ns,0.006301
mub_part,period_ns,0.889
mub_part,power_mw,73.1234
mub_part,setup_slack_ns,0.088626
mub_part,synth_cells,23208
mub_part,timed_endpoints,22314
mub_part,wire_length_um,182384
mub_top,bench_cycles,38911
mub_top,bench_updates_per_kcycle,1000
mub_top,bench_window_end_ns,26038.4
mub_top,bench_window_start_ns,11473
mub_top,cell_area_um2,7074.03
mub_top,core_area_um2,139233
mub_top,die_area_um2,139233
mub_top,excepted_endpoints,585
mub_top,exceptions,11
mub_top,hold_slack_ns,0.005324
mub_top,max_delays_ns,0.889
mub_top,period_ns,0.889
mub_top,power_mw,409.427
mub_top,setup_slack_ns,0.007597
mub_top,synth_cells,32521
mub_top,timed_endpoints,33067
mub_top,wire_length_um,1.07009e+06

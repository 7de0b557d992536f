name,figure,value
mpc,bench_bin_updates_per_cycle,8
mpc,bench_cycles,48531
mpc,bench_fit_cycles,1044
mpc,bench_refit_cycles,33412
mpc,cell_area_um2,493862
mpc,core_area_um2,7.35492e+06
mpc,die_area_um2,7.4697e+06
mpc,excepted_endpoints,8
mpc,exceptions,7
mpc,hold_slack_ns,0.087186
mpc,max_delays_ns,10
mpc,period_ns,13.333
mpc,power_mw,138.898
mpc,setup_slack_ns,0.159881
mpc,synth_cells,36933
mpc,timed_endpoints,34276
mpc,wire_length_um,3.01844e+06
mpc_narrow,bench_bin_updates_per_cycle,8
mpc_narrow,bench_cycles,48531
mpc_narrow,bench_fit_cycles,1044
mpc_narrow,bench_refit_cycles,33412
mpc_narrow,cell_area_um2,498961
mpc_narrow,core_area_um2,6.43591e+06
mpc_narrow,die_area_um2,6.54423e+06
mpc_narrow,excepted_endpoints,8
mpc_narrow,exceptions,7
mpc_narrow,hold_slack_ns,0.09641
mpc_narrow,max_delays_ns,10
mpc_narrow,period_ns,13.333
mpc_narrow,power_mw,139.903
mpc_narrow,setup_slack_ns,0.048381
mpc_narrow,synth_cells,36933
mpc_narrow,timed_endpoints,34276
mpc_narrow,wire_length_um,3.06833e+06

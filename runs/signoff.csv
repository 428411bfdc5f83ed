name,figure,value
qlc_ldpc,bench_full_iter_cycles,49252
qlc_ldpc,bench_iteration_cycles,2900
qlc_ldpc,bench_load_from_ns,12732
qlc_ldpc,bench_load_to_ns,53758
qlc_ldpc,cell_area_um2,14368.9
qlc_ldpc,core_area_um2,68302.9
qlc_ldpc,die_area_um2,70626.4
qlc_ldpc,excepted_endpoints,8614
qlc_ldpc,exceptions,8
qlc_ldpc,hold_slack_ns,0.009021
qlc_ldpc,max_delays_ns,10.833
qlc_ldpc,period_ns,0.833
qlc_ldpc,power_mw,117.966
qlc_ldpc,setup_slack_ns,0.058753
qlc_ldpc,synth_cells,78382
qlc_ldpc,timed_endpoints,86827
qlc_ldpc,wire_length_um,796019
qlc_ldpc-full_iter,bench_full_iter_cycles,49252
qlc_ldpc-full_iter,bench_iteration_cycles,2900
qlc_ldpc-full_iter,bench_load_from_ns,12732
qlc_ldpc-full_iter,bench_load_to_ns,53758
qlc_ldpc-full_iter,cell_area_um2,14528
qlc_ldpc-full_iter,core_area_um2,68302.9
qlc_ldpc-full_iter,die_area_um2,70626.4
qlc_ldpc-full_iter,excepted_endpoints,8598
qlc_ldpc-full_iter,exceptions,8
qlc_ldpc-full_iter,hold_slack_ns,0.00523
qlc_ldpc-full_iter,max_delays_ns,10.833
qlc_ldpc-full_iter,period_ns,0.833
qlc_ldpc-full_iter,power_mw,118.428
qlc_ldpc-full_iter,setup_slack_ns,0.014548
qlc_ldpc-full_iter,synth_cells,78296
qlc_ldpc-full_iter,timed_endpoints,86795
qlc_ldpc-full_iter,wire_length_um,808066

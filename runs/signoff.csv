name,figure,value
qlc_ldpc,bench_iteration_cycles,2900
qlc_ldpc,bench_load_from_ns,12732
qlc_ldpc,bench_load_to_ns,53758
qlc_ldpc,cell_area_um2,14528
qlc_ldpc,core_area_um2,68302.9
qlc_ldpc,die_area_um2,70626.4
qlc_ldpc,excepted_endpoints,8586
qlc_ldpc,exceptions,8
qlc_ldpc,hold_slack_ns,0.009318
qlc_ldpc,max_delays_ns,10.833
qlc_ldpc,period_ns,0.833
qlc_ldpc,power_mw,118.431
qlc_ldpc,setup_slack_ns,0.014556
qlc_ldpc,synth_cells,78446
qlc_ldpc,timed_endpoints,86779
qlc_ldpc,wire_length_um,807678

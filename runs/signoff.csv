name,figure,value
qlc_ldpc,bench_iteration_cycles,5204
qlc_ldpc,bench_load_from_ns,20409
qlc_ldpc,bench_load_to_ns,94062
qlc_ldpc,cell_area_um2,13201.3
qlc_ldpc,core_area_um2,66596.8
qlc_ldpc,die_area_um2,68891.3
qlc_ldpc,excepted_endpoints,8546
qlc_ldpc,exceptions,8
qlc_ldpc,hold_slack_ns,0.008831
qlc_ldpc,max_delays_ns,10.833
qlc_ldpc,period_ns,0.833
qlc_ldpc,power_mw,109.664
qlc_ldpc,setup_slack_ns,0.078947
qlc_ldpc,synth_cells,72325
qlc_ldpc,timed_endpoints,80827
qlc_ldpc,wire_length_um,721102

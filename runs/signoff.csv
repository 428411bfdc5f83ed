name,figure,value
qlc_ldpc,bench_iteration_cycles,5238
qlc_ldpc,cell_area_um2,12964.6
qlc_ldpc,core_area_um2,66057.4
qlc_ldpc,die_area_um2,68342.6
qlc_ldpc,synth_cells,69999

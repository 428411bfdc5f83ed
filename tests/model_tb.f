rtl/qlc_code_pkg.sv
tb/qlc_model_pkg.sv
tests/model_tb.sv

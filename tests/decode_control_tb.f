rtl/qlc_code_pkg.sv
tb/qlc_model_pkg.sv
rtl/code_table.sv
rtl/rotator.sv
rtl/engine_lane.sv
rtl/minsum_engine.sv
rtl/decode_control.sv
tests/decode_control_tb.sv

tests/sram_tb.sv
rtl/sram_256x256.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv

rtl/demap_cell.sv
rtl/demapper.sv
tests/demapper_tb.sv

rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/version_id.sv
rtl/apb_regs.sv
rtl/metric_shadow.sv
rtl/bin_ingress.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tests/periphery_tb.sv
tests/models/TIEHIx1_ASAP7_75t_L.sv
tests/models/TIELOx1_ASAP7_75t_L.sv

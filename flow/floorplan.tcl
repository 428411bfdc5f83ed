# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ============================================================================

set stage floorplan
source flow/open.tcl

source flow/$design/floorplan.tcl
source flow/scan_swap.tcl
check_macros
check_supplies -floorplanning

source flow/report.tcl
write_db  $build/floorplan.odb
write_def $build/floorplan.def

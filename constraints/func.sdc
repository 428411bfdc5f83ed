# ============================================================================
# func.sdc : functional mode for sign-off
# ============================================================================

set core_period    833
set apb_period     10000
set crossing_bound $core_period
set bin_budget     330
set result_budget  420
set apb_budget     4000
set scan_budget    [expr {0.4 * $core_period}]
set scan_held      0

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# flow.sdc : functional clocks for synthesis and layout
# ============================================================================

# Scan enable and scan mode stay free here. A clock gate whose test enable is
# held at 1 passes no edge in the timer, so the shift hops behind the gates
# would otherwise get no hold repair.
set core_period    833
set apb_period     10000
set crossing_bound $core_period
set bin_budget     330
set result_budget  420
set apb_budget     4000
set scan_budget    [expr {0.4 * $core_period}]
set scan_held      ""

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# cts.tcl : clock tree, SRAM clocks and repair at both corners
# ============================================================================

set stage    cts
set previous placed
source flow/open.tcl
source flow/$design/clock.tcl
check_macros

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

check_port_registers
place_clock_gates
detailed_placement
set detached [detach_macro_clocks]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -buf_list      $clock_buffers \
    -root_buf      $clock_root_buffer \
    -max_skew      $clock_skew_limit \
    -max_sink_slew $clock_sink_slew \
    -no_inverters \
    -no_gate_clones
estimate_parasitics -placement
delay_register_tree $tree_delay_count $tree_delay_buffer
drive_macro_clocks $detached $macro_clock_advance $macro_clock_buffers $macro_clock_chain $macro_clock_pitch
detailed_placement
estimate_parasitics -placement
report_macro_clocks

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db  $build/cts.odb
write_def $build/cts.def

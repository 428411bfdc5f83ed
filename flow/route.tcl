# ============================================================================
# route.tcl : global and detailed routing on the signal layers
# ============================================================================

set stage    route
set previous cts
set ::clock_tree_built 1
source flow/open.tcl

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build/reports/route_drc.rpt
file delete $drc_report
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The repair runs again on extracted wires, and the changed nets are routed
# anew.
extract_for_timing $build/route.spef
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
file delete $drc_report
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
extract_for_timing $build/route.spef

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

set violations {}
if {[file exists $drc_report]} {
    foreach line [split [read [open $drc_report]] \n] {
        if {[string match "violation type:*" $line]} { lappend violations [string trim $line] }
    }
}
stop_on_faults "router violations" $violations
set antennas [check_antennas -report_file $build/reports/antennas.rpt]
set faults {}
if {$antennas} { lappend faults "$antennas nets break the antenna rules" }
stop_on_faults antennas $faults
check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db  $build/route.odb
write_def $build/route.def

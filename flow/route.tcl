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
# Extraction and stage checks
# ----------------------------------------------------------------------------

extract_for_timing $build/route.spef
check_routing $drc_report $build/reports/antennas.rpt
check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db  $build/route.odb
write_def $build/route.def

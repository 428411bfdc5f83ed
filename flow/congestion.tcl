# ============================================================================
# congestion.tcl : global route preview of the placed layout
# ============================================================================

set stage    congestion
set previous placed
source flow/open.tcl

# The placed database is routed globally with the route stage's settings and
# then dropped, so that the congestion can be judged before the clock tree.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/placed_congestion.rpt

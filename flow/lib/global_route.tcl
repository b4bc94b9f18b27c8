# =============================================================================
# global_route.tcl : global routing and repair on routed wire estimates
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -congestion_report_file [file join $report_dir global_route.congestion]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Routes again over the repaired placement
global_route -congestion_report_file [file join $report_dir global_route.congestion]
estimate_parasitics -global_routing
flow_report 20
flow_report_thresholds
flow_save

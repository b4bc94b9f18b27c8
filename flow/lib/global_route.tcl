# =============================================================================
# global_route.tcl : global routing and repair on routed wire estimates
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

# The router writes the congestion report only where it finds congestion, so
# an old report is removed before each route.
set congestion_file [file join $report_dir global_route.congestion]
file delete -force $congestion_file

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -congestion_report_file $congestion_file

estimate_parasitics -global_routing
flow_constraints_again
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A port whose buffer repair took gets one again: at the top, global
# placement buffered ring_rst_n itself, so buffer_ports placed none there and
# repair then removed the buffer that global placement had put in.
buffer_ports -inputs -outputs
flow_hold_port_buffers
detailed_placement
check_placement -verbose

# Routes again over the repaired placement
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file
estimate_parasitics -global_routing
flow_constraints_again
flow_report 20
flow_report_thresholds
flow_save

# =============================================================================
# detail_route.tcl : detailed routing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
detailed_route -output_drc [file join $report_dir detail_route.drc] \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

flow_save

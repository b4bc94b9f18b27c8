# =============================================================================
# detail_route.tcl : detailed routing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

proc violations {file} {
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set drc_file [file join $report_dir detail_route.drc]
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

# The router stops once its count stops falling, and a further call goes on
# from its wires. At the top the wires over the SRAM pairs have needed one.
for {set call 2} {$call <= 3 && [violations $drc_file] > 0} {incr call} {
  puts "DETAIL_ROUTE: [violations $drc_file] violations left, call $call"
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
}
puts "DETAIL_ROUTE: [violations $drc_file] violations"

flow_save

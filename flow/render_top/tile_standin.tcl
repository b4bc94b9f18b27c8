# =============================================================================
# tile_standin.tcl : tile LEF and Liberty from its placed database
# =============================================================================

# These views stand in for the tile's hand-off views until the tile is routed.
# The tile's clock is still ideal here, so the top sees no insertion delay
# behind the tile's clock pin.

source [file join [file dirname [info script]] .. lib common.tcl]

set view   $::env(FLOW_VIEW)
set output $::env(FLOW_OUTPUT)

# One corner a session, or the fast view takes the slow clock-to-output
if {$view eq "lef"} {
  flow_read_libraries slow
} else {
  flow_read_libraries $view
}
read_db $::env(FLOW_INPUT)

# The timing views leave out the input drivers, which the top's own cells
# replace.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
} else {
  set ::env(SDC_VIEWS) 1
  read_sdc $::env(FLOW_SDC)
  flow_wire_values
  estimate_parasitics -placement
  write_timing_model -corner $view -library_name render_tile_$view $output
}

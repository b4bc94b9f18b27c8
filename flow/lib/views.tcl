# =============================================================================
# views.tcl : abstract LEF or one corner's timing model
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set view     $::env(FLOW_VIEW)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# =============================================================================
# Abstract or timing model
# =============================================================================

if {$view eq "lef"} {
  flow_read_libraries slow
  read_db $::env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block.lef]
} else {

  # ===========================================================================
  # Timing model
  # ===========================================================================

  # One corner a session: with both loaded, the fast model took the slow
  # clock-to-output. The constraints leave the input drivers out here, or the
  # model would count the driver into every arc.
  flow_read_libraries $view
  read_db $::env(FLOW_INPUT)
  set ::env(SDC_VIEWS) 1
  read_sdc $::env(FLOW_SDC)
  flow_wire_values
  read_spef [file join $build_dir final.spef]

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $view -library_name ${block}_$view \
    [file join $view_dir ${block}_$view.lib]
}

# =============================================================================
# views.tcl : abstract, timing model or mode constraints
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage names the folder: views for the routed level, views_placed for a
# placed database that stands in for it.
set view     $::env(FLOW_VIEW)
set view_dir [file join $build_dir $stage]
set placed   [expr {$stage eq "views_placed"}]
file mkdir $view_dir

if {$view eq "lef"} {

  # ===========================================================================
  # Abstract
  # ===========================================================================

  flow_read_libraries slow
  read_db $::env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block.lef]

} elseif {[string match "sdc_*" $view]} {

  # ===========================================================================
  # Constraints of one mode
  # ===========================================================================

  # The mode's constraints as the timer holds them after reading, with the
  # clock propagated as on the routed level.
  set mode [string range $view 4 end]
  flow_read_libraries slow
  read_db $::env(FLOW_INPUT)
  set ::env(SDC_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  write_sdc -no_timestamp [file join $view_dir ${block}_$mode.sdc]

} else {

  # ===========================================================================
  # Timing model
  # ===========================================================================

  # One corner a session (slow, typical or fast): with several loaded, every
  # model took the slow clock-to-output. The constraints leave the input
  # drivers out here, or the model would count the driver into every arc.
  flow_read_libraries $view
  read_db $::env(FLOW_INPUT)
  set ::env(SDC_VIEWS) 1
  read_sdc $::env(FLOW_SDC)
  flow_wire_values

  # A placed database has neither a clock tree nor extracted wires.
  if {$placed} {
    estimate_parasitics -placement
  } else {
    read_spef [file join $build_dir final.spef]
  }

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $view -library_name ${block}_$view \
    [file join $view_dir ${block}_$view.lib]
}

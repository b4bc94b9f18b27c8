# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
flow_report
flow_save

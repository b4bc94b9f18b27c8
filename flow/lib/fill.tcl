# =============================================================================
# fill.tcl : filler cells in the gaps of the rows
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

filler_placement $fill_cells
global_connect
check_placement -verbose

flow_save

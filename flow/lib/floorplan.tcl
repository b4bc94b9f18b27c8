# =============================================================================
# floorplan.tcl : netlist to die, rows, pins, taps and grid
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_read_libraries
read_verilog $::env(FLOW_INPUT)
link_design $block
read_sdc $::env(FLOW_SDC)
flow_wire_values

# =============================================================================
# Level floorplan
# =============================================================================

# Die and core, macros, pins, taps and the power grid
source [file join $block_dir floorplan.tcl]

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join $report_dir floorplan.$net.grid]
}

flow_report_thresholds
flow_save

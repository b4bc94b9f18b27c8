# =============================================================================
# repair.tcl : placement repair of slew, load and setup
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

# =============================================================================
# Electrical repair
# =============================================================================

# Every switching port gets its own buffer, so that the block's pins see one
# known cell whatever logic lies behind them
buffer_ports -inputs -outputs

flow_hold_port_buffers

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
detailed_placement

# =============================================================================
# Setup repair
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
flow_report 20
flow_report_thresholds
puts "REPAIR: utilization [format %.1f [expr {100 * [flow_utilization]}]]%"
flow_save
flow_save_netlist

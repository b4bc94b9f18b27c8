# =============================================================================
# final.tcl : extraction, netlist, parasitics and final reports
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

# Database and DEF first, because extraction drops the router's patches.
flow_save
flow_save_netlist

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build_dir final.spef]

# The extraction annotates one corner only. The kit has one set of rules, so
# both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final.spef]
}
flow_constraints_again

# =============================================================================
# Reports
# =============================================================================

report_clock_skew > [file join $report_dir final.skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final.limits]
flow_report 20
flow_report_thresholds
puts "FINAL: utilization [format %.1f [expr {100 * [flow_utilization]}]]%"

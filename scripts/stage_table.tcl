# =============================================================================
# stage_table.tcl : routed setup slack of every register endpoint
# =============================================================================

foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Functional mode with the built tree, timed on the extracted parasitics
set ::env(SDC_MODE) func
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(STAGE_SPEF)

# =============================================================================
# Endpoints
# =============================================================================

# One line per register data pin: pin, master and worst setup slack in ps.
# The scan input is left out, because the functional mode holds scan_en low.
set out [open $::env(STAGE_ENDPOINTS) w]
set count 0
foreach pin [all_registers -edge_triggered -data_pins] {
  set port [get_property $pin lib_pin_name]
  if {$port ne "D"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set slack [get_property $pin slack_max]
  puts $out [list [get_full_name $cell] [get_property $cell ref_name] $slack]
  incr count
}
close $out
puts "STAGE_TABLE: $count endpoints, worst [format %.1f [worst_slack -max]] ps"

# =============================================================================
# clock_arrival.tcl : mean clock arrival at the registers
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, as sign-off times them
set corner $::env(FLOW_CORNER)
set report $::env(FLOW_REPORT)

flow_read_libraries $corner
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
flow_wire_values
read_spef [file join $build_dir final.spef]

set lines {}
foreach clock $::env(FLOW_CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock_arrival: no clock $clock"
  }
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "clock_arrival: no propagated arrival for $clock"
  }
  lappend lines [format "%-9s %-5s %8.1f ps" $clock $corner $mean]
}

set out [open $report w]
puts $out [join $lines "\n"]
close $out

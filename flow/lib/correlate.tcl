# =============================================================================
# correlate.tcl : final layout power on sign-off's activity
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load typical

read_spef $::env(CORRELATE_SPEF)

# Activity of the sign-off workload. Only the file's array lines are run,
# because its closing loop calls timer procs that the router lacks. Its
# names join hierarchy with dots, and its densities are per second where
# set_power_activity takes them per ps.
namespace eval ::so {}
set activity_file [open $::env(CORRELATE_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file

set annotated 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity $option $object -density [expr {$density * 1e-12}] -duty $duty
      incr annotated
    }
  }
}
puts "CORRELATE: [array size ::so::activity] activities, $annotated set"

# =============================================================================
# Power
# =============================================================================

set power_file [file join $build_dir correlate.power]
report_power -digits 6 > $power_file
report_power -digits 6

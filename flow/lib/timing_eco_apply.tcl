# =============================================================================
# timing_eco_apply.tcl : threshold swaps made on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load

set block      [ord::get_db_block]
set swaps_file [file join $report_dir timing_eco.swaps]

set count 0
set file [open $swaps_file r]
while {[gets $file line] >= 0} {
  lassign $line inst_name master_name
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "timing_eco: cannot apply '$line'"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "TIMING_ECO: $count swaps applied"

flow_save

# =============================================================================
# checks.tcl : constraint, placement and supply checks of a placed level
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_read_libraries
read_db $::env(FLOW_INPUT)

set failures {}
set report [open [file join $build_dir checks.rpt.tmp] w]

proc note {check result {detail ""}} {
  puts $::report [format "%-28s %-5s %s" $check $result $detail]
  puts [format "CHECK %-28s %-5s %s" $check $result $detail]
  if {$result ne "pass"} {
    lappend ::failures $check
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Object queries fail while the constraints are read, so that a name or
# pattern that matches nothing stops the check instead of passing as a
# warning. A query with -quiet may come back empty.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [strict_QUERY {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename strict_$query $query
}
if {[llength $unmatched] == 0} {
  note constraints_match pass
} else {
  foreach line $unmatched {
    puts $report "  matches nothing: $line"
  }
  note constraints_match fail "[llength $unmatched] queries match nothing"
}
flow_wire_values

# Unconstrained endpoints, unclocked registers, ports without delays, loops.
# Timing is updated first, so that library notes stay out of the file.
report_worst_slack -max > /dev/null
set setup_file [file join $report_dir checks.setup]
check_setup -verbose > $setup_file
set text [string trim [read [set channel [open $setup_file]]]]
close $channel
if {$text eq ""} {
  note timing_setup pass
} else {
  note timing_setup fail "see [file tail $setup_file]"
}

# =============================================================================
# Placement
# =============================================================================

if {[catch {check_placement -verbose} message]} {
  note placement fail $message
} else {
  note placement pass
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and
# apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $report "  macro $name is not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "  macro $name leaves the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts $report "  macro $name is off the manufacturing grid"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $report "  macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  note macros pass "[llength $macros] macros"
} else {
  note macros fail "$macro_faults faults"
}

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin of every instance is on a supply net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts $report "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins == 0} {
  note supply_pins pass
} else {
  note supply_pins fail "$open_pins open supply pins"
}

foreach net {VDD VSS} {
  set error_file [file join $report_dir checks.$net.grid]
  if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
    note grid_$net fail $message
  } else {
    note grid_$net pass
  }
}

# =============================================================================
# Verdict
# =============================================================================

close $report
if {[llength $failures] > 0} {
  error "checks failed: [join $failures {, }]"
}
file rename -force [file join $build_dir checks.rpt.tmp] [file join $build_dir checks.rpt]

# =============================================================================
# eco_repair.tcl : repair round on the render_top after its ECO
# =============================================================================

# make passes the ECO's routed top as FLOW_INPUT, the sign-off command's
# extraction of it as FLOW_PARASITICS and the ECO's change report as
# FLOW_ECO_CHANGES.

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $lib_dir eco.tcl]

flow_read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_wire_values
flow_margins

set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

# Timing is read on the sign-off extraction of the ECO's layout, which found
# the new cones' wires longer than the ECO's estimate. Nets that this round
# adds have no parasitics until the sign-off run after routing.
foreach {corner extraction} {slow SS fast FF} {
  set spef [file join $::env(FLOW_PARASITICS) $extraction.spef]
  if {![file exists $spef]} {
    error "eco_repair: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
puts "ECO REPAIR start: wns [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 30 -format end

# =============================================================================
# Cells of the start
# =============================================================================

# Every cell but those that the ECO added is a cell of the release 1.0 start,
# which this round may neither change nor move.
set added [dict create]
set file [open $::env(FLOW_ECO_CHANGES) r]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $file
if {[dict size $added] == 0} {
  error "eco_repair: the ECO's change report names no added cell"
}

eco_snapshot
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend start_cells $inst
  }
}

remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -start_incremental -critical_nets_percentage 0

# =============================================================================
# Repair
# =============================================================================

# The cells of the start are locked, and untouchable in the first round, so
# that it sizes and buffers the change's cells alone. The margin covers the
# extraction of the wires that this round reroutes.
set locked {}
foreach inst $start_cells {
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  if {$status ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}

repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_cell_moves \
  -skip_remap -skip_gate_cloning -skip_placing_again

# Paths of the start that pass the new cones' loads can be left short, which
# sizing the change's cells cannot mend. A second round may swap the
# threshold of any cell, which keeps every cell of the start where it is and
# as large as it is, and touches no wire. Buffering there crowded the
# channels between the tiles until detailed routing failed (1,113
# violations in a trial).
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin 5 -sequence {vt_swap}

# The repair can leave an end a fraction of a picosecond short. Every cell
# on the paths that still miss takes SLVT, a footprint of its own, until
# none misses or no cell is left to swap. Cells of the clock tree keep
# theirs: a swapped clock buffer left the clock root open at its pin.
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

for {set round 0} {$round < 5 && [worst_slack -max] < 0} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [eco_on_clock $inst]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
        continue
      }
      set master [[ord::get_db] findMaster ${base}SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "ECO REPAIR: $swapped cells on missing paths swapped to SLVT, wns [format %.1f [worst_slack -max]] ps"
  if {$swapped == 0} {
    break
  }
}
repair_timing -hold -hold_margin -0.01 -skip_cell_moves -match_cell_footprint
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# A cell of the start may have taken another threshold, and nothing else.
set shifted 0
foreach inst $start_cells {
  set name [$inst getName]
  set old_master [[ord::get_db] findMaster [lindex [dict get $old_cells $name] 0]]
  if {[$old_master getWidth] != [[$inst getMaster] getWidth]
      || [lrange [dict get $old_cells $name] 1 2] ne [$inst getLocation]} {
    puts "ECO REPAIR: $name changed from [dict get $old_cells $name] to [[$inst getMaster] getName] [$inst getLocation]"
    incr shifted
  }
}
if {$shifted > 0} {
  error "eco_repair: $shifted cells of the start changed size or moved"
}

# =============================================================================
# Routing
# =============================================================================

eco_route eco_repair

filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

set out [open [file join $report_dir eco_repair.changes] w]
puts $out "# cells added, moved and resized by the repair round"
foreach inst [concat $eco_moved $eco_resized] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $old_cells $name]} {
    puts $out "changed $name [dict get $old_cells $name] -> [[$inst getMaster] getName] [$inst getLocation]"
  } else {
    puts $out "added $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $out
puts "ECO REPAIR: [llength $eco_moved] cells new or moved, [llength $eco_resized] resized,\
  [dict size $eco_touched] nets touched, $eco_destroyed wires destroyed"

flow_save
flow_save_netlist
flow_report 20
flow_report_thresholds

# =============================================================================
# eco.tcl : functional ECO of the routed render_top
# =============================================================================

# make passes the routed top of the frozen release as FLOW_INPUT, the plan of
# the change as FLOW_ECO_PLAN, the sign-off command's extracted parasitics of
# that top as FLOW_PARASITICS, its scan chain report as FLOW_SCAN_REPORT and
# the tile's chain lengths, traced in the tile's netlist, as FLOW_TILE_CHAINS.

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $lib_dir eco.tcl]

flow_read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_wire_values
flow_margins

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

# Timing is read on the sign-off extraction of the start. Nets that the
# change adds have no parasitics until the sign-off run after routing.
foreach {corner extraction} {slow SS fast FF} {
  set spef [file join $::env(FLOW_PARASITICS) $extraction.spef]
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
set start_setup [worst_slack -max]
set start_hold  [worst_slack -min]
puts "ECO start: wns [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps"

# =============================================================================
# Start
# =============================================================================

eco_snapshot

set eco_scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend eco_scan_flops $inst
  }
}

remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -start_incremental -critical_nets_percentage 0

# =============================================================================
# Netlist change
# =============================================================================

source $::env(FLOW_ECO_PLAN)

# New registers
set new_registers {}
set eco_siblings [dict create]
foreach entry $eco_registers {
  lassign $entry name master clock_kind clock_source sibling_name
  set inst [odb::dbInst_create $block [$db findMaster [eco_scan_master $master]] [eco_db_name $name]]
  set sibling [eco_find_inst $sibling_name]
  if {$sibling eq "NULL"} {
    error "eco: register $sibling_name, beside which $name goes, is not in the database"
  }
  dict set eco_siblings [$inst getName] $sibling
  lappend new_registers [list $inst $clock_kind $clock_source $sibling]
  lappend eco_added $inst
}

# Cells of the new cones
foreach entry $eco_cells {
  lassign $entry name master connections
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $db_master [eco_new_name c $name]]
  lappend eco_added $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

# Changed and new registers take their data from the new cones. What drove
# the changed ones before is swept where nothing else reads it.
set old_nets {}
set endpoint_cells {}
set endpoint_names {}
foreach entry $eco_endpoints {
  lassign $entry name pin net
  set inst [eco_find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  } else {
    lappend old_nets ""
  }
  $iterm connect [eco_net $net]
  lappend endpoint_cells $inst
  lappend endpoint_names [$inst getName]
}
set eco_removed [eco_sweep_endpoints $endpoint_names $old_nets]

# =============================================================================
# Placement
# =============================================================================

eco_place $eco_added $endpoint_cells

# Sources that have buffer trees
set source_copies [dict create]
dict for {plan_net source} $eco_sources {
  if {[lindex $source 0] in {pin reuse}} {
    set db_net [dict get $eco_nets $plan_net]
    if {[catch {$db_net getName} db_name]} {
      error "eco: the net of source $plan_net ($source) was swept"
    }
    dict set source_copies $db_name [eco_copies $db_net]
  }
}
puts "ECO: [eco_nearest_copies $eco_added $source_copies] buffers read the sources from their nearest copies"

# Clock and scan enable of a new register come from the register beside
# which it goes, if that has the same clock source, and otherwise from the
# nearest register that has, so that it joins a leaf of the existing tree.
foreach entry $new_registers {
  lassign $entry inst clock_kind clock_source sibling
  lassign [eco_centre $inst] x y
  set root [eco_clock_root [[$sibling findITerm CLK] getNet]]
  if {$root eq "$clock_kind [eco_db_name $clock_source]" || $root eq "$clock_kind $clock_source"} {
    set neighbour $sibling
  } else {
    set neighbour [eco_nearest_register $x $y $clock_kind $clock_source]
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "ECO: [$inst getName] clocked beside [$neighbour getName]"
}

# =============================================================================
# Scan chains
# =============================================================================

# The new registers join the chains in pairs, in the order of the plan, so
# that every chain keeps its parity. A pair goes in after the nearest top
# flop whose scan output feeds the next flop of its chain directly.
source [file join $block_dir eco_scan.tcl]

# =============================================================================
# Legalization and repair
# =============================================================================

# Only new cells move. The cells of the start stay locked from here through
# the repairs, whose own legalization otherwise shifts them to make room,
# and take their status again after the last legalization.
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[dict exists $old_cells [$inst getName]] && $status ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}

# A site of space on each side of every cone cell, because the cones' many
# pins packed into the channels left pins that the router could not reach.
set_placement_padding -instances [get_cells ${eco_prefix}c*] -left 1 -right 1
detailed_placement
puts "ECO: [llength $eco_registers] registers and [llength $eco_cells] cone cells added, [llength $eco_removed] cells swept"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# The repair buffers and sizes the change alone. Every cell of the start is
# untouchable, because the repairs otherwise grew cells of the start and
# pushed their neighbours aside, which moved cells whose wires stayed. Nets
# whose pins did not change are untouchable while slews and loads are
# repaired, because the router's estimate finds faults on them that
# sign-off's extraction does not. Setup is then repaired by sizing, and a
# second round takes on the ends that the first sets apart. Buffering for
# setup is left out, because its buffers crowded the channels between the
# tiles until detailed routing failed.
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
repair_design -match_cell_footprint
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_cell_moves \
    -skip_remap -skip_gate_cloning -skip_placing_again -skip_buffering
}

# The repair pads hold paths within a hair of zero unless the margin is
# just below it.
repair_timing -hold -hold_margin -0.01 -skip_cell_moves
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# No cell of the start may have moved.
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lrange [dict get $old_cells $name] 1 2] ne [$inst getLocation]} {
    puts "ECO: $name moved from [lrange [dict get $old_cells $name] 1 2] to [$inst getLocation]"
    incr shifted
  }
}
if {$shifted > 0} {
  error "eco: $shifted cells of the start moved"
}

# A trial can stop here, to judge placement and repair before routing.
if {[info exists ::env(FLOW_ECO_STOP)] && $::env(FLOW_ECO_STOP) eq "placement"} {
  write_def [file join $build_dir eco_placed.def]
  exit
}

# =============================================================================
# Routing
# =============================================================================

eco_route eco
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

set out [open [file join $report_dir eco.changes] w]
puts $out "# cells added, removed, moved and resized by the ECO stage"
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
foreach entry $eco_removed {
  puts $out "removed [join $entry { }]"
}
close $out

puts "ECO: [llength $eco_registers] registers and [llength $eco_cells] cone cells added,\
  [llength $eco_removed] cells swept, [llength $eco_moved] cells new or moved, [llength $eco_resized] resized,\
  [dict size $eco_touched] nets touched, $eco_destroyed wires destroyed"

# Saved before extraction, which drops the router's patches
flow_save
flow_save_netlist
flow_report 20
flow_report_thresholds

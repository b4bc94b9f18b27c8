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

# Pins of every net and master and place of every cell, to find what the
# change touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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
puts "ECO: [eco_nearest_copies $eco_added $source_copies] inputs moved to nearer copies of their sources"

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
# Wires of the touched nets
# =============================================================================

# A net is routed again when its pins changed. A cell of the start that
# took another threshold in its place keeps its footprint and pins, so its
# wires stand.
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend moved $inst
  } elseif {[lrange [dict get $old_cells $name] 1 2] ne [$inst getLocation]} {
    lappend moved $inst
  } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

set touched [dict create]
set stripped [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $old_pins $name]} {
    dict set touched $name $net
    dict set stripped $name $net
    continue
  }
  set pins [net_pins $net]
  if {[dict get $old_pins $name] eq $pins} {
    continue
  }
  dict set touched $name $net

  # A net that only gained pins keeps its wire, and the router adds the
  # branches to them. Taking the whole wire off such nets (sources of the
  # new cones, some of them long) let the detailed router rip neighbours up
  # far from the change and leave ports at the south edge open.
  foreach pin [dict get $old_pins $name] {
    if {$pin ni $pins} {
      dict set stripped $name $net
      break
    }
  }
}
set destroyed 0
dict for {name net} $stripped {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# =============================================================================
# Routing
# =============================================================================

# The global router's own rounds against overflow, and its timing-driven
# choice of critical nets, took up parts of the wires of nets away from the
# change, ports among them, which the detailed router then failed to join
# again at their pins. The change's routes are kept as they come, and no net
# is rerouted for its slack.
global_route -end_incremental -congestion_iterations 0 -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file [file join $report_dir eco.congestion]

# The port wires of the start run to the die's edge. Under the default edge
# rule the detailed router took them up to mend them and then could not
# reach the port cells' pins again, so the edge is left as the start has it.
set_edge_spacing -off

# The antenna cure at the end of the route took up port nets along the
# die's edges and left them open. The nets of the change are short, and
# sign-off's antenna check judges the result.

# Port nets that the change did not touch are held as special nets while the
# router runs, because it took some of them up (ports along the die's edges)
# and then could not reach their cells' pins again. A check of the whole
# layout follows, with them as signal nets again.
set held_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend held_ports $net
}
detailed_route -output_drc [file join $report_dir eco.drc] -skip_antennas \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
foreach net $held_ports {
  $net clearSpecial
}
detailed_route -output_drc [file join $report_dir eco_check.drc] -check_only \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

# The detailed router takes up some nets that the change did not touch, most
# of them ports whose cells sit in the crowded rows along the die's edges,
# and then cannot reach their pins again. Such a net gets its wires of the
# start back, and the router runs again, for up to five rounds.
proc drc_nets {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match net} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $net 1
  }
  return [dict keys $nets]
}

for {set round 1} {$round <= 5} {incr round} {
  set faulty [drc_nets [file join $report_dir eco.drc]]
  if {[llength $faulty] == 0} {
    break
  }
  set restore {}
  foreach name $faulty {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} {
      lappend restore $name
    }
  }
  puts "ECO: round $round, [llength $faulty] nets in violation, [llength $restore] of them untouched get the wires of the start"
  if {[llength $restore] == 0} {
    break
  }
  set list_file [file join $build_dir eco_restore.txt]
  set out [open $list_file w]
  puts $out [join $restore "\n"]
  close $out
  exec python3 [file join $lib_dir def_nets.py] --def $::env(FLOW_START_DEF) --nets $list_file \
    --out [file join $build_dir eco_restore.def]
  read_def -incremental [file join $build_dir eco_restore.def]
  detailed_route -output_drc [file join $report_dir eco.drc] -skip_antennas \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

set out [open [file join $report_dir eco.changes] w]
puts $out "# cells added, removed, moved and resized by the ECO stage"
foreach inst [concat $moved $resized] {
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
  [llength $eco_removed] cells swept, [llength $moved] cells new or moved, [llength $resized] resized,\
  [dict size $touched] nets touched, $destroyed wires destroyed"

# Saved before extraction, which drops the router's patches
flow_save
flow_save_netlist
flow_report 20
flow_report_thresholds

# =============================================================================
# eco_repair.tcl : repair round on the routed render_tile
# =============================================================================

# make passes the routed database as FLOW_INPUT and the folder of the sign-off
# command's extracted parasitics (SS.spef, FF.spef) as FLOW_PARASITICS.

source [file join [file dirname [info script]] .. lib common.tcl]

flow_read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_wire_values

set db_block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

# The repair is timed on the sign-off extraction. Nets that the repair adds
# have no parasitics until they are routed.
foreach {corner extraction} {slow SS fast FF} {
  set spef [file join $::env(FLOW_PARASITICS) $extraction.spef]
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

set before_file [file join $report_dir eco.before]
report_worst_slack -max -digits 1 > $before_file
report_tns -digits 1 >> $before_file
report_worst_slack -min -digits 1 >> $before_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $before_file
puts "ECO before: wns [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# =============================================================================
# Netlist before the repair
# =============================================================================

set old_pins [dict create]
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set old_pins [$net getName] [lsort $pins]
}
set old_cells [dict create]
foreach inst [$db_block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left alone are locked while the rows are legalized,
# so only new and resized cells move.
set locked {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Wires of the touched nets
# =============================================================================

# A net is rerouted when its pins changed, or when one of its cells is new,
# resized or moved.
set touched [dict create]
foreach net [$db_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}

set moved 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] &&
      [dict get $old_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $moved cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires destroyed"

# =============================================================================
# Routing and fill
# =============================================================================

global_route -end_incremental -congestion_report_file [file join $report_dir eco.congestion]

# A pin without an access point (DRT-1231) on an untouched net can stop this
# route. Destroy that net's wires as well and run the stage again.
detailed_route -output_drc [file join $report_dir eco.drc] \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer

filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

# Saved before extraction, which drops the router's patches
flow_save
flow_save_netlist

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
flow_report 20
flow_report_thresholds

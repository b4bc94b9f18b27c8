# =============================================================================
# measure_targets.tcl : outline, utilization and clock figures of a level
# =============================================================================

set corner $::env(MEASURE_CORNER)
foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

set ::env(SDC_MODE) func
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(MEASURE_SPEF)

set out [open $::env(MEASURE_FIGURES) w]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# =============================================================================
# Outline and utilization
# =============================================================================

set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

# Cells, taps and spare cells over the core. Fillers and decaps are left
# out, and the spares' share is written apart.
set core [$block getCoreArea]
set used 0.0
set spare_used 0.0
set spare_count 0
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    continue
  }
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[string match spare_i* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
    incr spare_count
  }
}
puts $out "core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]"
puts $out "cell_area [expr {$used / $dbu / $dbu}]"
puts $out "spare_area [expr {$spare_used / $dbu / $dbu}]"
puts $out "spare_cells $spare_count"
puts $out "decap_cells $decap_count"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "render_tile"} {
    set box [$inst getBBox]
    puts $out "tile [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}

# Pixel output pins and the die edge that each lies on
foreach bterm [$block getBTerms] {
  if {![string match out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$bterm getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# =============================================================================
# Clock arrival at every sink
# =============================================================================

# Late arrival of the rising edge, in ps, at each register, memory and tile
# clock pin, grouped by the kind of sink. Spare flops hang on the tree like
# any register and are told apart by name.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind register
  if {$master eq "render_tile"} {
    set kind tile
  } elseif {[string match fakeram* $master]} {
    set kind memory
  } elseif {[string match spare_i* [get_full_name $cell]]} {
    set kind spare
  }
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    puts $out "sink $corner [get_property $clock name] $kind $arrival"
  }
}

close $out
puts "MEASURE_TARGETS: $corner corner written"

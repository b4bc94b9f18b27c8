# =============================================================================
# flat_timing.tcl : setup and hold across the tile boundary
# =============================================================================

set top_design  render_top
set tile_master render_tile

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_REPORT SDC_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    puts "FLAT TIMING FAIL: $path is missing"
    exit 1
  }
}

# =============================================================================
# Design
# =============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top_design

set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] == 0} {
  puts "FLAT TIMING FAIL: $top_design holds no $tile_master"
  exit 1
}

# =============================================================================
# Parasitics
# =============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# =============================================================================
# Annotation
# =============================================================================

set annotation [file rootname $::env(FLAT_REPORT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set annotation_text [read $stream]
close $stream
set counted [regexp -all -line {^Found \d+ (?:partially )?unannotated drivers} $annotation_text]

# A driver whose net has no load, such as an unused adder output, has no wire
# to extract. Only drivers of loaded nets count as unannotated.
set unannotated {}
set unnamed 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation_text] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq {}} {
    lappend unannotated $name
    incr unnamed
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne {} && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
    lappend unannotated $name
  }
}

# =============================================================================
# Path classes
# =============================================================================

# Leaf cells are grouped by the tile that holds them. Paths that leave or
# enter a tile pass one of its pins, and the clock pin is left out so that
# only data paths count as crossing.
set top_cells [get_cells -filter "ref_name != $tile_master" *]
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
array set cells_of {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  if {$slash > 0} {
    lappend cells_of([string range $name 0 [expr {$slash - 1}]]) $cell
  }
}
set boundary_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {![string match */pix_clk [get_full_name $pin]]} {
      lappend boundary_pins $pin
    }
  }
}

# Worst path of one query as {slack startpoint endpoint}, or {} if none
proc worst_path {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(FLAT_REPORT) w]
set failures {}
puts $report "mode $::env(SDC_MODE), slack in ps"
puts $report "annotation: [llength $unannotated] drivers of loaded nets have no parasitics ($unnamed not found by name)"
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
if {$counted == 0} {
  lappend failures "annotation: the timer reported no count of unannotated drivers"
} elseif {[llength $unannotated] > 0} {
  lappend failures "annotation: [llength $unannotated] drivers of loaded nets have no parasitics"
}

foreach {check delay} {setup max hold min} {
  set results(inside) {}
  foreach name $tile_names {
    set path [worst_path $delay -from $cells_of($name) -to $cells_of($name)]
    if {$path ne {} && ($results(inside) eq {} || [lindex $path 0] < [lindex $results(inside) 0])} {
      set results(inside) $path
    }
  }
  set results(crossing) [worst_path $delay -through $boundary_pins]
  set results(top) [worst_path $delay -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]
  foreach class {inside crossing top} {
    if {$results($class) eq {}} {
      puts $report [format "%-6s %-9s %10s" $check $class none]
      continue
    }
    lassign $results($class) slack from to
    puts $report [format "%-6s %-9s %10.1f  %s -> %s" $check $class $slack $from $to]
    if {$slack < 0} {
      lappend failures [format "%s %s: %.1f ps" $check $class $slack]
    }
  }
  set overall [worst_slack -$delay]
  puts $report [format "%-6s %-9s %10.1f" $check all $overall]
  if {$overall < 0} {
    lappend failures [format "%s all: %.1f ps" $check $overall]
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
close $report

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"

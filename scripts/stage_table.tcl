# =============================================================================
# stage_table.tcl : routed slack and fanout of the tile's registers
# =============================================================================

# The layout is the routed database, or the DEF that sign-off exported with
# its own parasitics, so that the netlist always matches the SPEF.
set layout $::env(STAGE_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLOW_LIBS_SLOW) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Functional mode with the built tree, as sign-off times it
set ::env(SDC_MODE) func
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(STAGE_SPEF)

set block [ord::get_db_block]
set out [open $::env(STAGE_REGISTERS) w]
puts $out [join [list layout $layout] \t]
puts $out [join [list parasitics $::env(STAGE_SPEF)] \t]

# =============================================================================
# Annotation
# =============================================================================

# A driver without parasitics counts only where its net has routed metal.
# Some full-adder outputs have no routed metal, and sign-off skips such nets
# too.
set annotation [file join [file dirname $::env(STAGE_REGISTERS)] annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set listing [open $annotation]
foreach line [split [read $listing] \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # An output that drives no net has nothing to annotate
  set driven [get_nets -quiet -of_objects [get_pins $name]]
  if {$driven eq "" || $driven eq "NULL"} {
    continue
  }
  set net [$block findNet [get_full_name $driven]]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    incr unannotated
  }
}
close $listing
puts $out [join [list unannotated $unannotated] \t]

# =============================================================================
# Worst path
# =============================================================================

proc worst_path {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  list [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

puts $out [join [concat worst [worst_path]] \t]

# =============================================================================
# Registers
# =============================================================================

set repeater_masters {}
foreach cell [get_lib_cells */*] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set repeater_masters [get_name $cell] 1
  }
}
foreach master [dict keys $repeater_masters] {
  puts $out [join [list repeater $master] \t]
}

# Loads of a net and leaves of the buffer and inverter tree behind it. Scan
# inputs are left out, and so is a repeater that feeds scan inputs alone (a
# hold buffer of the chain), because the functional mode holds scan_en low.
proc fanout {net} {
  set loads 0
  set leaves 0
  set repeaters 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} {
      continue
    }
    set instance [$term getInst]
    if {![dict exists $::repeater_masters [[$instance getMaster] getName]]} {
      incr loads
      incr leaves
      continue
    }
    foreach output [$instance getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [fanout [$output getNet]] below_loads below_leaves below_repeaters
      if {$below_leaves > 0} {
        incr loads
        incr leaves $below_leaves
        incr repeaters [expr {1 + $below_repeaters}]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
      incr leaves
    }
  }
  list $loads $leaves $repeaters
}

# One line a register: name, master, worst slack at its data input and of
# the paths it starts (ps), its data net, and the fanout of its outputs.
set count 0
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  set instance [$block findInst $name]
  set end_slack INF
  set start_slack INF
  set data_net ""
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port eq "D"} {
      set end_slack [get_property $pin slack_max]
      set data_net [[[$instance findITerm D] getNet] getName]
    } elseif {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$start_slack eq "INF" || $slack < $start_slack} {
        set start_slack $slack
      }
    }
  }

  set loads 0
  set leaves 0
  set repeaters 0
  foreach term [$instance getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lassign [fanout [$term getNet]] net_loads net_leaves net_repeaters
      incr loads $net_loads
      incr leaves $net_leaves
      incr repeaters $net_repeaters
    }
  }
  puts $out [join [list register $name [get_property $cell ref_name] $end_slack $start_slack $data_net \
    $loads $leaves $repeaters] \t]
  incr count
}

# =============================================================================
# Flow extraction
# =============================================================================

# The layout flow's own extraction of the same layout, timed the same way,
# for the comparison in the table's text
if {[info exists ::env(STAGE_FLOW_SPEF)] && $::env(STAGE_FLOW_SPEF) ne ""} {
  read_spef $::env(STAGE_FLOW_SPEF)
  puts $out [join [concat flow_extraction $::env(STAGE_FLOW_SPEF) [worst_path]] \t]
}
close $out
puts "STAGE_TABLE: $count registers"

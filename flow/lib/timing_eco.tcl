# =============================================================================
# timing_eco.tcl : threshold swaps for the routed database's missing paths
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load

set block      [ord::get_db_block]
set swaps_file [file join $report_dir timing_eco.swaps]

# Extraction drops the router's patches from the database, so this session
# only finds the swaps, and timing_eco_apply.tcl makes them on the routed
# database.

# =============================================================================
# Timing of the routed wires
# =============================================================================

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build_dir timing_eco.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
flow_constraints_again

set start_setup [worst_slack -max]
set start_hold  [worst_slack -min]
set hold_floor  [expr {min($start_hold, $eco_hold_floor)}]
puts "TIMING_ECO start: setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps"
report_checks -path_delay max -group_path_count 10 -format end

# =============================================================================
# Swaps
# =============================================================================

# A cell on a path that misses the target takes the next faster threshold of
# its own footprint (RVT to LVT, LVT to SLVT), which changes no wire.
# Registers, clock cells, hold buffers, spares and held cells keep theirs. The
# swaps of one path are taken back if they bring hold below the floor, and
# those cells are then left alone.
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc eco_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    return NULL
  }
  set next [dict get {R L L SL} $vt]
  return [[ord::get_db] findMaster $base$next]
}

set swaps  [dict create]
set frozen [dict create]
for {set round 0} {$round < $eco_rounds && [worst_slack -max] < $eco_setup_target} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $eco_setup_target] {
    set path_swaps {}
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $frozen $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set name [$inst getName]
      if {[string match hold* $name] || [string match spare_* $name] || [eco_on_clock $inst]} {
        continue
      }
      set master [eco_faster $inst]
      if {$master eq "NULL" || [lsearch -exact $path_swaps $inst] >= 0} {
        continue
      }
      lappend path_swaps $inst [$inst getMaster]
      $inst swapMaster $master
    }
    if {[llength $path_swaps] == 0} {
      continue
    }
    if {[worst_slack -min] < $hold_floor} {
      foreach {inst master} $path_swaps {
        $inst swapMaster $master
        dict set frozen $inst 1
      }
      continue
    }
    foreach {inst master} $path_swaps {
      dict set swaps [$inst getName] [[$inst getMaster] getName]
      incr changed
    }
  }
  puts "TIMING_ECO round $round: $changed swaps, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  if {$changed == 0} {
    break
  }
}

set file [open $swaps_file w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file

puts "TIMING_ECO end: [dict size $swaps] cells swapped, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 10 -format end

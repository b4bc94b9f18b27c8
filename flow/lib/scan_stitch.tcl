# =============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

set db  [ord::get_db]
set top [ord::get_db_block]

# =============================================================================
# Clock domains
# =============================================================================

# Port that clocks an instance's CLK pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$top getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
}

# =============================================================================
# Ports
# =============================================================================

proc port_net {name} {
  set bterm [$::top findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::top $name]
    $bterm connect $net
  }
  return $net
}

# Output net of a scan port, freed of the tie cell or logic that the RTL put
# there, so that the chain can drive it.
proc scan_out_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::top "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Chains
# =============================================================================

# A level with chains of its own shape (through macros, say) has a
# scan_stitch.tcl that replaces this section. It uses the procs above and
# flops_by_clock, and leaves chain set to the number of chains.
set level_chains [file join $block_dir scan_stitch.tcl]
if {[file exists $level_chains]} {
  source $level_chains
} else {

  # The flops of one clock are cut into columns of equal count from west to
  # east. Each chain runs north up the west half of its column and back south
  # down the east half, so that both ends lie near the south edge.
  set chain_file [open [file join $build_dir scan_chains.txt] w]
  set chain 0
  set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
  set buffer_master   [$db findMaster BUFx2_ASAP7_75t_R]

  foreach {clock count} $scan_chains {
    if {![dict exists $flops_by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [lsort -command {apply {{a b} {
      expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} [dict get $flops_by_clock $clock]]
    set total [llength $flops]

    for {set column 0} {$column < $count} {incr column} {
      set first [expr {$column * $total / $count}]
      set last  [expr {($column + 1) * $total / $count - 1}]
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
      set order [concat \
        [lsort -command $by_y [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -decreasing -command $by_y [lrange $members $half end]]]

      # Stitch: SDFH has only QN, so each flop stores the complement of the one
      # before it. A chain of odd length ends in an inverter, so that every
      # chain passes its input to its output unchanged.
      set previous [port_net scan_in\[$chain\]]
      set length [llength $order]
      puts $chain_file "chain $chain clock $clock length $length"
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set polarity [expr {$position % 2 ? "inverted" : "same"}]
        puts $chain_file "  $position [$inst getName] $polarity"
        set previous [output_net $inst]
        incr position
      }

      # The end cell keeps the port's load off the last flop.
      set out_net [scan_out_net scan_out\[$chain\]]
      set end_master $buffer_master
      if {$length % 2} {
        set end_master $inverter_master
      }
      set end_cell [odb::dbInst_create $top $end_master scan_out_end_$chain]
      [$end_cell findITerm A] connect $previous
      [$end_cell findITerm Y] connect $out_net
      lassign [centre [lindex $order end]] x y
      $end_cell setLocation $x $y
      $end_cell setPlacementStatus PLACED
      incr chain
    }
  }
  close $chain_file
}

# Every scan port must be used, and every flop in a chain.
foreach bterm [$top getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [llength [[$bterm getNet] getITerms]] == 0} {
    error "scan input [$bterm getName] drives no chain"
  }
}
foreach inst [$top getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "flop [$inst getName] is in no chain"
  }
}
puts "SCAN_STITCH: $chain chains"

global_connect
flow_save

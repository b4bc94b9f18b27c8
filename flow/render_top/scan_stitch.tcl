# =============================================================================
# scan_stitch.tcl : render_top chains by clock domain
# =============================================================================

# The scan stitch stage sources this file in place of its own chains, with
# the design loaded and its procs and flops_by_clock defined. It must leave
# chain set to the number of chains, as the stage reports it.

set chain_file [open [file join $build_dir scan_chains.txt] w]

# =============================================================================
# Tile chains
# =============================================================================

# The RTL joins two chains of one tile into each of the chains 0 to 63:
# scan_in[c] to the tile's chain 2(c mod 4), on into chain 2(c mod 4) + 1,
# and out at scan_out[c]. Here they are only traced, through the buffers that
# placement may have added, because the RTL owns them.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc past_buffers {net} {
  while {$net ne "NULL"} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc tile_chain_end {net} {
  set loads [net_loads [past_buffers $net]]
  if {[llength $loads] != 1} {
    return ""
  }
  set iterm [lindex $loads 0]
  if {[[[$iterm getInst] getMaster] getName] ne $::tile_master} {
    return ""
  }
  return $iterm
}

set tile_faults {}
lassign $scan_tile_chains first_tile_chain last_tile_chain
for {set c $first_tile_chain} {$c <= $last_tile_chain} {incr c} {
  set low  [expr {2 * ($c % 4)}]
  set high [expr {$low + 1}]

  set entry [tile_chain_end [port_net scan_in\[$c\]]]
  if {$entry eq "" || [[$entry getMTerm] getName] ne "scan_in\[$low\]"} {
    lappend tile_faults "scan_in\[$c\] does not reach a tile's scan_in\[$low\] alone"
    continue
  }
  set tile [$entry getInst]
  set link [tile_chain_end [[$tile findITerm scan_out\[$low\]] getNet]]
  if {$link eq "" || [$link getInst] ne $tile || [[$link getMTerm] getName] ne "scan_in\[$high\]"} {
    lappend tile_faults "[$tile getName] scan_out\[$low\] does not reach its scan_in\[$high\]"
    continue
  }
  set exit_net [past_buffers [[$tile findITerm scan_out\[$high\]] getNet]]
  set exit_port [$top findBTerm scan_out\[$c\]]
  if {$exit_net eq "NULL" || [$exit_port getNet] ne $exit_net} {
    lappend tile_faults "[$tile getName] scan_out\[$high\] does not drive scan_out\[$c\]"
    continue
  }
  puts $chain_file "chain $c clock pix_clk tile [$tile getName] chains $low $high"
}
if {[llength $tile_faults] > 0} {
  close $chain_file
  foreach fault [lrange $tile_faults 0 9] {
    puts "scan: $fault"
  }
  error "scan: [llength $tile_faults] of the tile chains are not wired as planned"
}

# =============================================================================
# Top chains
# =============================================================================

# Each clock's flops are cut into columns of equal count from west to east.
# A chain runs north up the west half of its column and south down the east
# half.
proc order_column {members} {
  set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
  set half [expr {[llength $members] / 2}]
  return [concat \
    [lsort -command $by_y [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command $by_y [lrange $members $half end]]]
}

# A chain never ends on a synchronizer's first stage, because the crossing
# check would then see the scan output path as a second reader of the
# metastable flop. The nearest other flop before it moves to the end.
proc clear_chain_end {order} {
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [string match $::sync_first_pattern [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$position != $last} {
    set flop [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $flop
  }
  return $order
}

set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set buffer_master   [$db findMaster BUFx2_ASAP7_75t_R]
set by_x {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}}

foreach {clock chains} [list pix_clk $scan_pixel_chains ring_clk $scan_ring_chains] {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan: no scan flops on clock $clock"
  }
  lassign $chains first_chain last_chain
  set count [expr {$last_chain - $first_chain + 1}]
  set flops [lsort -command $by_x [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  if {$total > $count * $scan_max_length} {
    error "scan: $total flops on $clock exceed $count chains of $scan_max_length"
  }

  for {set column 0} {$column < $count} {incr column} {
    set chain [expr {$first_chain + $column}]
    set first [expr {$column * $total / $count}]
    set last  [expr {($column + 1) * $total / $count - 1}]
    set order [clear_chain_end [order_column [lrange $flops $first $last]]]

    # SDFH has only QN, so a chain of odd length ends in an inverter and
    # passes its input to its output unchanged.
    set previous [port_net scan_in\[$chain\]]
    set length [llength $order]
    puts $chain_file "chain $chain clock $clock length $length"
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      puts $chain_file "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "same"}]"
      set previous [output_net $inst]
      incr position
    }

    set end_master $buffer_master
    if {$length % 2} {
      set end_master $inverter_master
    }
    set end_cell [odb::dbInst_create $top $end_master scan_out_end_$chain]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect [scan_out_net scan_out\[$chain\]]
    lassign [centre [lindex $order end]] x y
    $end_cell setLocation $x $y
    $end_cell setPlacementStatus PLACED
  }
  dict unset flops_by_clock $clock
}

# Flops on any other clock would be left out of every chain.
dict for {clock flops} $flops_by_clock {
  error "scan: [llength $flops] flops on clock '$clock', which has no chains"
}

close $chain_file
set chain [expr {[lindex $scan_ring_chains 1] + 1}]

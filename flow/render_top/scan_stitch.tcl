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
# and out at scan_out[c]. Here they are traced, through the buffers that
# placement may have added, and the port is taken off the tile's output so
# that top flops can follow it.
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
set tile_exits [dict create]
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
  set exit_pin  [$tile findITerm scan_out\[$high\]]
  set exit_net  [past_buffers [$exit_pin getNet]]
  set exit_port [$top findBTerm scan_out\[$c\]]
  if {$exit_net eq "NULL" || [$exit_port getNet] ne $exit_net} {
    lappend tile_faults "[$tile getName] scan_out\[$high\] does not drive scan_out\[$c\]"
    continue
  }
  lassign [$exit_pin getAvgXY] found x y
  dict set tile_exits $c [list $tile $low $high $exit_net $x $y]
}
if {[llength $tile_faults] > 0} {
  close $chain_file
  foreach fault [lrange $tile_faults 0 9] {
    puts "scan: $fault"
  }
  error "scan: [llength $tile_faults] of the tile chains are not wired as planned"
}

# =============================================================================
# Chain lengths
# =============================================================================

# The report states each chain's length from the tile chains as traced in the
# routed tile's netlist (FLOW_TILE_CHAINS). The balance below plans with
# tile_chain_length, which may differ from them by a few flops.
set tile_lengths [dict create]
set file [open $::env(FLOW_TILE_CHAINS) r]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> number length]} {
    dict set tile_lengths $number $length
  } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
    error "scan: unread line in $::env(FLOW_TILE_CHAINS): $line"
  }
}
close $file

# The pixel chains are balanced: every chain gets the same length, counting
# a tile chain at the tile's longest. Chains 0 to 63 take the top flops that
# this leaves after their two tile chains, and chains 64 to 70 the rest.
set pixel_flops [dict get $flops_by_clock pix_clk]
lassign $scan_pixel_chains first_pixel_chain last_pixel_chain
set tile_count  [dict size $tile_exits]
set pixel_count [expr {$last_pixel_chain - $first_pixel_chain + 1}]
set tile_part   [expr {2 * $tile_chain_length}]
set total       [expr {$tile_count * $tile_part + [llength $pixel_flops]}]
set balanced    [expr {($total + $tile_count + $pixel_count - 1) / ($tile_count + $pixel_count)}]
set tile_quota  [expr {max(0, $balanced - $tile_part)}]
set rest        [expr {[llength $pixel_flops] - $tile_count * $tile_quota}]
if {$rest < 0 || $balanced > $scan_max_length} {
  error "scan: [llength $pixel_flops] pixel flops need chains of $balanced, limit $scan_max_length"
}

# =============================================================================
# Pixel chain slices
# =============================================================================

# Every pixel chain has an anchor: the tile's last scan output for chains 0
# to 63, and points spread evenly along the strip for 64 to 70. The flops,
# sorted from west to east, are cut into slices in the anchors' order, so a
# tile chain picks up the top flops right below its tile.
set anchors {}
dict for {c exit} $tile_exits {
  lappend anchors [list $c [lindex $exit 4] $tile_quota]
}
set die_width_dbu [ord::microns_to_dbu $die_width]
for {set index 0} {$index < $pixel_count} {incr index} {
  set c [expr {$first_pixel_chain + $index}]
  set first [expr {$index * $rest / $pixel_count}]
  set last  [expr {($index + 1) * $rest / $pixel_count}]
  lappend anchors [list $c [expr {(2 * $index + 1) * $die_width_dbu / (2 * $pixel_count)}] [expr {$last - $first}]]
}
set anchors [lsort -integer -index 1 [lsort -integer -index 0 $anchors]]

set by_x {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}}
set pixel_flops [lsort -command $by_x $pixel_flops]
set slices [dict create]
set position 0
foreach anchor $anchors {
  lassign $anchor c x quota
  dict set slices $c [lrange $pixel_flops $position [expr {$position + $quota - 1}]]
  incr position $quota
}

# =============================================================================
# Stitching
# =============================================================================

# A chain runs south down the west half of its slice and back north up the
# east half, so that it starts and ends near the north side of the strip.
proc order_slice {members} {
  set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
  set half [expr {[llength $members] / 2}]
  return [concat \
    [lsort -decreasing -command $by_y [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -command $by_y [lrange $members $half end]]]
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

# Flops in order from the given net to the chain's output port. SDFH has
# only QN, so a run of odd length ends in an inverter and passes its input
# to the port unchanged. The end cell keeps the port's load off the last flop.
proc stitch {c previous order out_net} {
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    puts $::chain_file "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "same"}]"
    set previous [output_net $inst]
    incr position
  }

  set end_master $::buffer_master
  if {[llength $order] % 2} {
    set end_master $::inverter_master
  }
  set end_cell [odb::dbInst_create $::top $end_master scan_out_end_$c]
  [$end_cell findITerm A] connect $previous
  [$end_cell findITerm Y] connect $out_net
  if {[llength $order] > 0} {
    lassign [centre [lindex $order end]] x y
  } else {
    lassign [[lindex [$previous getITerms] 0] getAvgXY] found x y
  }
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
}

# Tile chains with their top flops. The tile's exit net is renamed and feeds
# the first top flop, and the port gets a new net under the port's name.
dict for {c exit} $tile_exits {
  lassign $exit tile low high exit_net
  set order [dict get $slices $c]
  if {[llength $order] > 0} {
    set order [clear_chain_end [order_slice $order]]
  }
  set port_name [$exit_net getName]
  $exit_net rename scan_tile_exit_$c
  set port [$top findBTerm scan_out\[$c\]]
  $port disconnect
  set out_net [odb::dbNet_create $top $port_name]
  $port connect $out_net

  foreach tile_chain [list $low $high] {
    if {![dict exists $tile_lengths $tile_chain]} {
      error "scan: no traced length of tile chain $tile_chain in $::env(FLOW_TILE_CHAINS)"
    }
  }
  set length [expr {[dict get $tile_lengths $low] + [dict get $tile_lengths $high] + [llength $order]}]
  puts $chain_file "chain $c clock pix_clk tile [$tile getName] chains $low $high top [llength $order] length $length"
  stitch $c $exit_net $order $out_net
}

# Top chains, pixel flops first, then the ring flops in a chain of their own
for {set c $first_pixel_chain} {$c <= $last_pixel_chain} {incr c} {
  set order [clear_chain_end [order_slice [dict get $slices $c]]]
  puts $chain_file "chain $c clock pix_clk top [llength $order] length [llength $order]"
  stitch $c [port_net scan_in\[$c\]] $order [scan_out_net scan_out\[$c\]]
}
dict unset flops_by_clock pix_clk

if {![dict exists $flops_by_clock ring_clk]} {
  error "scan: no scan flops on clock ring_clk"
}
lassign $scan_ring_chains first_ring_chain last_ring_chain
if {$first_ring_chain != $last_ring_chain} {
  error "scan: the ring clock has one chain"
}
set ring_flops [dict get $flops_by_clock ring_clk]
if {[llength $ring_flops] > $scan_max_length} {
  error "scan: [llength $ring_flops] ring flops exceed a chain of $scan_max_length"
}
set c $first_ring_chain
set order [clear_chain_end [order_slice [lsort -command $by_x $ring_flops]]]
puts $chain_file "chain $c clock ring_clk top [llength $order] length [llength $order]"
stitch $c [port_net scan_in\[$c\]] $order [scan_out_net scan_out\[$c\]]
dict unset flops_by_clock ring_clk

# Flops on any other clock would be left out of every chain.
dict for {clock flops} $flops_by_clock {
  error "scan: [llength $flops] flops on clock '$clock', which has no chains"
}

close $chain_file
set chain [expr {$last_ring_chain + 1}]

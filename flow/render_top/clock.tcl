# =============================================================================
# clock.tcl : render_top clock trees, SRAM clocks and scan enable
# =============================================================================

# The cts stage sources this file with the placed design and the layout
# constraints loaded, and times the tree after it.

set db_block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that drives a clock net through buffers alone, or "" behind a gate
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [master_of [$driver getInst]]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which clocks an
# SRAM far ahead of the registers that feed it. The SRAM clock pins leave the
# net while the tree is built and join the register tree afterwards.
set sram_clocks {}
foreach inst [$db_block getInsts] {
  if {[master_of $inst] ni [list $pattern_master $curve_master]} {
    continue
  }
  set pin [$inst findITerm clk]
  set source [clock_source [$pin getNet]]
  if {$source eq ""} {
    error "clock: [$inst getName] is not clocked straight from a port"
  }
  lappend sram_clocks [list $pin $source]
  $pin disconnect
}
if {[llength $sram_clocks] != 8} {
  error "clock: [llength $sram_clocks] SRAM clock pins, expected 8"
}

# =============================================================================
# Trees
# =============================================================================

# The tiles' clock pins count with the insertion delay of their Liberty view,
# so their registers line up with the top's. The skew bound keeps the tree
# from trading skew for slack at the port registers.
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -max_skew $clock_max_skew
report_cts -out_file [file join $report_dir cts.tree]

# A clock of ten registers or fewer can be left with no tree, and the ring
# clock may be such a one. Its port then gets one buffer of its own.
foreach clock_port {pix_clk ring_clk} {
  set net [[$db_block findBTerm $clock_port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk pix_clk}} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
    puts "clock: $clock_port drove $sinks clock pins directly, buffered"
  }
}

# =============================================================================
# SRAMs onto the register tree
# =============================================================================

# Each SRAM takes its clock from a copy of the nearest leaf buffer of its own
# clock's tree that clocks registers without a gate between, so that it sees
# the latency of the flops around it. An SRAM clock pin loads 25 fF, and hung
# on the leaf net itself it slowed that leaf's registers by about 40 ps and
# broke hold into them.
set leaf_nets {}
foreach net [$db_block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [master_of [$driver getInst]]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  set source [clock_source $net]
  if {$flops > 0 && $source ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend leaf_nets [list $net $source $x $y]
  }
}

foreach sram $sram_clocks {
  lassign $sram pin source
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_source leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_source eq $source && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf net of the $source tree for [[$pin getInst] getName]"
  }

  set leaf_buffer [[driver_of $best] getInst]
  # The buffer and its net need names of their own: a netlist reader refuses a
  # cell and a net of one name
  set name "[[$pin getInst] getName]_clock"
  set buffer [odb::dbInst_create $db_block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $db_block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$pin getInst] getName] on a copy of [$leaf_buffer getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from it"
}

# =============================================================================
# Scan enable
# =============================================================================

# scan_en reaches every scan flop, clock gate and tile. Placement repair
# strings buffers along the net for slew alone, so the tree is built again
# here in three levels: leaf buffers over square bins of the die, a middle
# level over bins four times as wide, and one root buffer, each placed at the
# centre of what it drives.
proc enable_network {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      enable_network [[$inst findITerm Y] getNet] sinks buffers
    } elseif {[string match INV* $master]} {
      error "clock: an inverter ([$inst getName]) in the scan_en network"
    } else {
      lappend sinks $iterm
    }
  }
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# One level: loads grouped by bins of the given size, at most fanout a
# buffer. Returns the input pins of the new buffers.
proc enable_level {loads bin fanout master prefix} {
  set block [ord::get_db_block]
  set bin_dbu [ord::microns_to_dbu $bin]
  set groups [dict create]
  foreach iterm $loads {
    lassign [place_of $iterm] x y
    dict lappend groups "[expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]" $iterm
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set chunk [lrange $members $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $chunk {
        lassign [place_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
      set net [odb::dbNet_create $block ${prefix}_$index]
      [$buffer findITerm Y] connect $net
      foreach iterm $chunk {
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

set enable_net [[$db_block findBTerm scan_en] getNet]
set enable_sinks {}
set enable_buffers {}
enable_network $enable_net enable_sinks enable_buffers

foreach iterm $enable_sinks {
  $iterm disconnect
}
foreach inst $enable_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set leaf_inputs   [enable_level $enable_sinks $scan_enable_bin $scan_enable_fanout $scan_enable_leaf_buffer scan_en_leaf]
set middle_inputs [enable_level $leaf_inputs [expr {4 * $scan_enable_bin}] $scan_enable_fanout $scan_enable_middle_buffer scan_en_middle]
set root_inputs   [enable_level $middle_inputs [expr {2 * $die_width}] [llength $middle_inputs] $scan_enable_root_buffer scan_en_root]
foreach iterm $root_inputs {
  $iterm connect $enable_net
}
puts "clock: scan_en tree of [llength $leaf_inputs] leaf and [llength $middle_inputs] middle buffers\
  for [llength $enable_sinks] pins, in place of [llength $enable_buffers] repair buffers"

# =============================================================================
# eco_scan.tcl : render_top chains after a functional ECO
# =============================================================================

# The ECO stage sources this file with the new registers placed. It stitches
# them into the chains of the start and writes the chain report again. A
# tile chain's length is read from the tile's netlist (FLOW_TILE_CHAINS).

# =============================================================================
# Chains of the start
# =============================================================================

proc read_chain_report {path} {
  set chains {}
  set chain ""
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+)(?: tile (\S+) chains (\d+) (\d+))? top (\d+) length (\d+)$} $line \
           -> number clock tile low high count length]} {
      if {$chain ne ""} {
        lappend chains $chain
      }
      set chain [dict create number $number clock $clock tile $tile low $low high $high members {}]
    } elseif {[regexp {^  (\d+) (\S+) (same|inverted)$} $line -> position name polarity]} {
      dict lappend chain members $name
    } elseif {[string trim $line] ne ""} {
      close $file
      error "eco: unread line in $path: $line"
    }
  }
  close $file
  if {$chain ne ""} {
    lappend chains $chain
  }
  return $chains
}

set tile_lengths [dict create]
set file [open $::env(FLOW_TILE_CHAINS) r]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> number length]} {
    dict set tile_lengths $number $length
  } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
    error "eco: unread line in $::env(FLOW_TILE_CHAINS): $line"
  }
}
close $file

set chains [read_chain_report $::env(FLOW_SCAN_REPORT)]

# =============================================================================
# Insertion
# =============================================================================

# Flop output net, past nothing: a link qualifies only where the next flop's
# scan input sits on the previous flop's output net itself.
proc flop_output {inst} {
  return [[$inst findITerm QN] getNet]
}

# Each new register is paired with the nearest one left, in the order of
# the plan.
if {[llength $new_registers] % 2} {
  error "eco: an odd number of new registers would change a chain's parity"
}
set unpaired {}
foreach entry $new_registers {
  lappend unpaired [lindex $entry 0]
}
set pairs {}
while {[llength $unpaired] > 0} {
  set first [lindex $unpaired 0]
  set unpaired [lrange $unpaired 1 end]
  lassign [eco_centre $first] x y
  set best 0
  set best_distance 1e30
  set index 0
  foreach other $unpaired {
    lassign [eco_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend pairs [list $first [lindex $unpaired $best]]
  set unpaired [lreplace $unpaired $best $best]
}

set used_links {}
foreach pair $pairs {
  lassign $pair first second
  lassign [eco_centre $first] x y

  set best ""
  set best_distance 1e30
  foreach chain $chains {
    if {[dict get $chain clock] ne "pix_clk"} {
      continue
    }
    set members [dict get $chain members]
    for {set position 0} {$position + 1 < [llength $members]} {incr position} {
      set name [lindex $members $position]
      if {"[dict get $chain number] $position" in $used_links} {
        continue
      }
      set previous [$block findInst $name]
      set next     [$block findInst [lindex $members [expr {$position + 1}]]]
      if {$previous eq "NULL" || $next eq "NULL"} {
        error "eco: chain [dict get $chain number] names a missing flop at $position"
      }
      if {[[$next findITerm SI] getNet] ne [flop_output $previous]} {
        continue
      }
      lassign [eco_centre $previous] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best [list [dict get $chain number] $position $previous $next]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain link to take [$first getName]"
  }
  lassign $best number position previous next
  lappend used_links "$number $position"

  [$first findITerm SI] connect [flop_output $previous]
  [$second findITerm SI] connect [flop_output $first]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [flop_output $second]

  set updated {}
  foreach chain $chains {
    if {[dict get $chain number] == $number} {
      set members [dict get $chain members]
      set members [linsert $members [expr {$position + 1}] [$first getName] [$second getName]]
      dict set chain members $members
    }
    lappend updated $chain
  }
  set chains $updated
  puts "ECO: [$first getName] and [$second getName] join chain $number after [$previous getName]"
}

# =============================================================================
# Report
# =============================================================================

set file [open [file join $build_dir scan_chains.txt] w]
foreach chain $chains {
  set members [dict get $chain members]
  set count   [llength $members]
  set line    "chain [dict get $chain number] clock [dict get $chain clock]"
  set length  $count
  if {[dict get $chain tile] ne ""} {
    set low  [dict get $chain low]
    set high [dict get $chain high]
    foreach tile_chain [list $low $high] {
      if {![dict exists $tile_lengths $tile_chain]} {
        error "eco: no length for tile chain $tile_chain"
      }
    }
    set length [expr {$count + [dict get $tile_lengths $low] + [dict get $tile_lengths $high]}]
    append line " tile [dict get $chain tile] chains $low $high"
  }
  puts $file "$line top $count length $length"
  set position 0
  foreach name $members {
    puts $file "  $position $name [expr {$position % 2 ? "inverted" : "same"}]"
    incr position
  }
}
close $file

# =============================================================================
# eco.tcl : netlist edits of a functional ECO on a routed database
# =============================================================================

# The plan (flow/lib/eco_diff.py) names cells and nets as the resynthesized
# netlist does. The database escapes brackets in instance names, so every
# name is looked up in both forms.

proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [eco_db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc eco_find_port {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [eco_db_name $name]] {
    set port [$block findBTerm $candidate]
    if {$port ne "NULL"} {
      return $port
    }
  }
  return NULL
}

proc eco_new_name {kind name} {
  return "$::eco_prefix$kind[regsub -all {[^A-Za-z0-9]} $name {}]"
}

# =============================================================================
# Plan commands
# =============================================================================

# The plan file is a list of these commands, sourced in order.
set eco_registers {}
set eco_sources   [dict create]
set eco_cells     {}
set eco_endpoints {}

proc eco_register {name master clock_kind clock_source sibling} {
  lappend ::eco_registers [list $name $master $clock_kind $clock_source $sibling]
}

proc eco_source {net args} {
  dict set ::eco_sources $net $args
}

proc eco_cell {name master connections} {
  lappend ::eco_cells [list $name $master $connections]
}

proc eco_endpoint {inst pin net} {
  lappend ::eco_endpoints [list $inst $pin $net]
}

# =============================================================================
# Nets of the plan in the database
# =============================================================================

# A plan net is a source (a register or macro output, a port, a constant) or
# a net of the new cone, which gets a new database net.
set eco_nets  [dict create]
set eco_added {}

proc eco_net {net} {
  if {[dict exists $::eco_nets $net]} {
    return [dict get $::eco_nets $net]
  }
  set block [ord::get_db_block]
  if {[dict exists $::eco_sources $net]} {
    set source [dict get $::eco_sources $net]
    switch -- [lindex $source 0] {
      pin {
        lassign $source kind inst_name pin
        set inst [eco_find_inst $inst_name]
        if {$inst eq "NULL"} {
          error "eco: source $inst_name of net $net is not in the database"
        }
        set db_net [[$inst findITerm $pin] getNet]
        if {$db_net eq "NULL"} {
          set db_net [odb::dbNet_create $block [eco_new_name n $net]]
          [$inst findITerm $pin] connect $db_net
        }
      }
      reuse {
        lassign $source kind inst_name pin family
        set inst [eco_find_inst $inst_name]
        if {$inst eq "NULL"} {
          error "eco: reused cell $inst_name of net $net is not in the database"
        }
        set db_family [regsub {x\d+(p\d+)?f?$} [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {}]
        if {$db_family ne $family} {
          error "eco: reused cell $inst_name is $db_family in the database, not $family"
        }
        set db_net [[$inst findITerm $pin] getNet]
        if {$db_net eq "NULL"} {
          error "eco: reused cell $inst_name drives no net"
        }
      }
      port {
        set port [eco_find_port [lindex $source 1]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          error "eco: port [lindex $source 1] of net $net is not in the database"
        }
        set db_net [$port getNet]
      }
      tie {
        set master [expr {[lindex $source 1] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set pin    [expr {[lindex $source 1] eq "1" ? "H" : "L"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_new_name t $net]]
        lappend ::eco_added $tie
        set db_net [odb::dbNet_create $block [eco_new_name n $net]]
        [$tie findITerm $pin] connect $db_net
      }
      default {
        error "eco: unknown source $source"
      }
    }
  } else {
    set db_net [odb::dbNet_create $block [eco_new_name n $net]]
  }
  dict set ::eco_nets $net $db_net
  return $db_net
}

# =============================================================================
# Registers
# =============================================================================

# New registers become scan flops, as the scan swap stage makes them.
proc eco_scan_master {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: register master $master has no scan twin"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# The clock source of a database register: the port or clock gate that its
# clock tree starts from, through buffers and inverters.
set eco_clock_roots [dict create]
proc eco_clock_root {net} {
  if {[dict exists $::eco_clock_roots [$net getName]]} {
    return [dict get $::eco_clock_roots [$net getName]]
  }
  set root ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set root "port [$port getName]"
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root "gate [$inst getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [eco_clock_root [$input getNet]]
        }
      }
    }
  }
  dict set ::eco_clock_roots [$net getName] $root
  return $root
}

# The leaf clock net and scan enable net of the nearest register with the
# same clock source
proc eco_nearest_register {x y clock_kind clock_source} {
  set wanted "$clock_kind [eco_db_name $clock_source]"
  set wanted_plain "$clock_kind $clock_source"
  set best ""
  set best_distance 1e30
  foreach inst $::eco_scan_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set root [eco_clock_root $clock_net]
    if {$root ne $wanted && $root ne $wanted_plain} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of the database is clocked from $wanted"
  }
  return $best
}

# =============================================================================
# Sweeping
# =============================================================================

# Removes the cells that drive only nets without loads, from the given nets
# backwards. Registers, macros, clock cells and port cells are never removed.
proc eco_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Sweeps each changed register's old cone on its own, from the name of its
# old data net, so that the places that it frees are known by register:
# eco_slots holds them.
set eco_slots [dict create]
proc eco_sweep_endpoints {endpoints old_nets} {
  set removed {}
  foreach endpoint $endpoints net $old_nets {
    if {$net eq ""} {
      continue
    }
    set swept [eco_sweep_names [list $net]]
    foreach entry $swept {
      dict lappend ::eco_slots $endpoint [lrange $entry 2 3]
      lappend removed [list [lindex $entry 0] $endpoint {*}[lrange $entry 1 end]]
    }
  }
  return $removed
}

proc eco_sweep_names {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [eco_has_loads $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
        lappend names [$input_net getName]
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName] {*}[$driver getLocation]]
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  return $removed
}

# =============================================================================
# Placement of new cells
# =============================================================================

# A cone cell starts at the place of the registers that its cone feeds, so
# that the cone lands where the one that it replaces was swept. A new
# register starts at the mean place of the cells that it feeds and of the
# placed cells around it, and the cells of its own cone start at it. What
# is left (tie cells) goes to the mean of its neighbours. Legalization then
# moves new cells alone.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_anchor_cone {net x y new {only 0}} {
  set stack [list $net]
  set visited [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $new $name] || [[$inst getMaster] isSequential] || [dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      if {$only} {
        dict set ::eco_anchors $name [list [list $x $y]]
      } else {
        dict lappend ::eco_anchors $name [list $x $y]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

# The neighbour that lies nearest to all the others, so that a cell with
# neighbours in two regions (the strip and a channel between the tiles)
# goes to one of them and not into a tile between them.
proc eco_medoid {points} {
  set best ""
  set best_sum 1e30
  foreach point $points {
    lassign $point x y
    set sum 0.0
    foreach other $points {
      lassign $other ox oy
      set sum [expr {$sum + abs($ox - $x) + abs($oy - $y)}]
    }
    if {$sum < $best_sum} {
      set best $point
      set best_sum $sum
    }
  }
  return $best
}

proc eco_outside {blocks point} {
  lassign $point x y
  set halo 1000
  foreach box $blocks {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc eco_mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

proc eco_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $::eco_anchors [$neighbour getName]]} {
        lappend points [eco_mean [dict get $::eco_anchors [$neighbour getName]]]
      } elseif {[$neighbour isPlaced]} {
        lappend points [eco_centre $neighbour]
      }
    }
  }
  return $points
}

proc eco_place {cells endpoints} {
  set ::eco_anchors [dict create]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }

  foreach inst $endpoints {
    if {![dict exists $new [$inst getName]]} {
      lassign [eco_centre $inst] x y
      eco_anchor_cone [[$inst findITerm D] getNet] $x $y $new
    }
  }
  foreach inst $endpoints {
    if {[dict exists $new [$inst getName]]} {
      set sibling [dict get $::eco_siblings [$inst getName]]
      dict set ::eco_anchors [$inst getName] [list [eco_centre $sibling]]
    }
  }
  set register_cones [dict create]
  foreach inst $endpoints {
    if {[dict exists $new [$inst getName]]} {
      lassign [lindex [dict get $::eco_anchors [$inst getName]] 0] x y
      eco_anchor_cone [[$inst findITerm D] getNet] $x $y $new 1
      foreach cell [eco_cone_cells [[$inst findITerm D] getNet] $new] {
        dict set register_cones [$cell getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $::eco_anchors [$inst getName]]} {
      set points [eco_neighbours $inst]
      if {[llength $points] == 0} {
        error "eco: new cell [$inst getName] has no placed neighbour"
      }
      dict set ::eco_anchors [$inst getName] [list [eco_mean $points]]
    }
  }

  # Each cell then moves to the mean place of its neighbours, with the
  # placed cells fixed, until the cones spread from their sources to their
  # registers. A place inside a macro is moved to the macro's nearest edge.
  # The cone of a new register stays packed beside it, as the logic of its
  # sibling is.
  foreach inst $cells {
    dict set ::eco_anchors [$inst getName] [list [eco_medoid [dict get $::eco_anchors [$inst getName]]]]
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      if {[[$inst getMaster] isSequential] || [dict exists $register_cones [$inst getName]]} {
        continue
      }
      set points [eco_neighbours $inst]
      if {[llength $points] > 0} {
        dict set ::eco_anchors [$inst getName] [list [eco_outside $blocks [eco_mean $points]]]
      }
    }
  }

  # Cells of one changed register's cone alone take the places that its old
  # cone freed, each the nearest free one to where it would go. Cells left over
  # take the nearest place freed by any cone within 20 um, and the
  # legalizer moves what still overlaps.
  set owner [dict create]
  set shared [dict create]
  foreach endpoint $endpoints {
    set name [$endpoint getName]
    foreach inst [eco_cone_cells [[$endpoint findITerm D] getNet] $new] {
      if {[dict exists $owner [$inst getName]]} {
        dict set shared [$inst getName] 1
      }
      dict set owner [$inst getName] $name
    }
  }
  foreach name [dict keys $owner] {
    set group [dict get $owner $name]
    if {[dict exists $shared $name] || [dict exists $register_cones $name] || ![dict exists $::eco_slots $group]} {
      dict unset owner $name
    }
  }
  set free [dict create]
  dict for {name slots} $::eco_slots {
    dict set free $name $slots
  }
  set leftover {}
  foreach inst $cells {
    lassign [eco_mean [dict get $::eco_anchors [$inst getName]]] x y
    if {![dict exists $owner [$inst getName]]} {
      lappend leftover $inst
      continue
    }
    set group [dict get $owner [$inst getName]]
    set slots [dict get $free $group]
    if {[llength $slots] == 0} {
      lappend leftover $inst
      continue
    }
    set index [eco_nearest_slot $slots $x $y]
    lassign [lindex $slots $index] sx sy
    dict set free $group [lreplace $slots $index $index]
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
  }
  set spare {}
  dict for {group slots} $free {
    lappend spare {*}$slots
  }
  foreach inst $leftover {
    lassign [eco_mean [dict get $::eco_anchors [$inst getName]]] x y
    set master [$inst getMaster]
    if {[llength $spare] > 0 && ![dict exists $register_cones [$inst getName]]} {
      set index [eco_nearest_slot $spare $x $y]
      lassign [lindex $spare $index] sx sy
      if {abs($sx - $x) + abs($sy - $y) < 20000} {
        set spare [lreplace $spare $index $index]
        $inst setLocation $sx $sy
        $inst setPlacementStatus PLACED
        continue
      }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc eco_nearest_slot {slots x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach slot $slots {
    lassign $slot sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc eco_cone_cells {net new} {
  set found {}
  set stack [list $net]
  set visited [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $new $name] || [[$inst getMaster] isSequential] || [dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $found
}

# =============================================================================
# Sources with buffer trees
# =============================================================================

# A new cell reads a source from the nearest copy of it in the source's
# buffer tree, through a buffer of its own that the new cells near it share.
# The start's nets then carry one buffer input for each group of new loads,
# because the new loads alone slowed paths of the start that no repair of
# the change can mend.
proc eco_copies {net} {
  set copies [list $net]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend copies [$output getNet]
        lappend stack [$output getNet]
      }
    }
  }
  return $copies
}

proc eco_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    return [list $x $y]
  }
  return ""
}

proc eco_nearest_copies {cells sources} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst $cells {
    lassign [eco_centre $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $sources [$net getName]]} {
        continue
      }
      set best $net
      set best_distance 1e30
      foreach copy [dict get $sources [$net getName]] {
        set place [eco_driver_place $copy]
        if {$place eq ""} {
          continue
        }
        lassign $place cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      dict lappend groups [$best getName] $iterm
    }
  }

  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set index 0
  dict for {copy_name iterms} $groups {
    set buffer [odb::dbInst_create $block $master "${::eco_prefix}b$index"]
    set net [odb::dbNet_create $block "${::eco_prefix}nb$index"]
    incr index
    [$buffer findITerm A] connect [$block findNet $copy_name]
    [$buffer findITerm Y] connect $net
    set points {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lappend points [eco_centre [$iterm getInst]]
    }
    lassign [eco_mean $points] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::eco_added $buffer
  }
  return $index
}

# =============================================================================
# Routing of the touched nets
# =============================================================================

# Pins of a net, to find what a change touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Pins of every net and master and place of every cell before a change
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::old_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::old_pins [$net getName] [net_pins $net]
    }
  }
  set ::old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Routes the nets whose pins changed since ::old_pins was taken, in the
# global router's incremental session that the caller opened, and checks
# the whole layout. name names the reports. Sets ::eco_moved,
# ::eco_resized, ::eco_touched and ::eco_destroyed.
# Takes the wires off the nets that the change touched where they must be
# routed anew. Sets ::eco_moved, ::eco_resized, ::eco_touched,
# ::eco_stripped and ::eco_destroyed.
proc eco_strip {} {
  set block [ord::get_db_block]

  # A net is routed again when its pins changed. A cell of the start that
  # took another threshold in its place keeps its footprint and pins, so its
  # wires stand.
  set ::eco_moved {}
  set ::eco_resized {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $::old_cells $inst_name]} {
      lappend ::eco_moved $inst
    } elseif {[lrange [dict get $::old_cells $inst_name] 1 2] ne [$inst getLocation]} {
      lappend ::eco_moved $inst
    } elseif {[lindex [dict get $::old_cells $inst_name] 0] ne [[$inst getMaster] getName]} {
      lappend ::eco_resized $inst
    }
  }

  # A net that only gained pins keeps its wire, and the router adds the
  # branches to them. Taking the whole wire off such nets (sources of the
  # new cones, some of them long) let the detailed router rip neighbours up
  # far from the change and leave ports at the south edge open.
  set ::eco_touched [dict create]
  set stripped [dict create]
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $::old_pins $net_name]} {
      dict set ::eco_touched $net_name $net
      dict set stripped $net_name $net
      continue
    }
    set pins [net_pins $net]
    if {[dict get $::old_pins $net_name] eq $pins} {
      continue
    }
    dict set ::eco_touched $net_name $net
    foreach pin [dict get $::old_pins $net_name] {
      if {$pin ni $pins} {
        dict set stripped $net_name $net
        break
      }
    }
  }

  # A routed cell that moved, or took a master of another size, loses the
  # wires at its pins.
  foreach inst [concat $::eco_moved $::eco_resized] {
    set inst_name [$inst getName]
    if {![dict exists $::old_cells $inst_name]} {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $::old_cells $inst_name] 0]]
    if {[lrange [dict get $::old_cells $inst_name] 1 2] eq [$inst getLocation]
        && [$old_master getWidth] == [[$inst getMaster] getWidth]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] $net
        dict set stripped [$net getName] $net
      }
    }
  }

  set ::eco_stripped $stripped
  set ::eco_destroyed 0
  dict for {net_name net} $stripped {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ::eco_destroyed
    }
  }

}

proc eco_route {name} {
  set block [ord::get_db_block]
  set report_dir $::report_dir
  eco_strip

  # The global router's own rounds against overflow, and its timing-driven
  # choice of critical nets, took up parts of the wires of nets away from
  # the change. The change's routes are kept as they come, and no net is
  # rerouted for its slack.
  global_route -end_incremental -congestion_iterations 0 -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file [file join $report_dir $name.congestion]

  # The detailed router took up some port nets that the change did not
  # touch, whose cells sit in the crowded rows along the die's edges, and
  # could not reach their pins again, under every setting tried. Those port
  # nets are held as special nets while it runs, which it leaves alone. The
  # edge rule and the antenna cure are off as in the run that routed clean.
  # A check of the whole layout follows, with the ports as signal nets
  # again, and the stage fails on any violation.
  set_edge_spacing -off
  set held_ports {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::eco_touched [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend held_ports $net
  }
  detailed_route -output_drc [file join $report_dir $name.drc] -skip_antennas \
    -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer
  foreach net $held_ports {
    $net clearSpecial
  }
  set check_file [file join $report_dir ${name}_check.drc]
  detailed_route -output_drc $check_file -check_only \
    -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer
  set file [open $check_file r]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  if {$violations > 0} {
    error "eco: $violations routing violations are left ($check_file)"
  }
}

# =============================================================================
# Metal-only routing
# =============================================================================

# Shapes of a net's wire above a routing level: layer, then box. A via
# counts on its top and its bottom layer.
proc eco_upper_shapes {net level} {
  set wire [$net getWire]
  set found {}
  if {$wire eq "NULL"} {
    return $found
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [$via getTopLayer] [$via getBottomLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      if {[$layer getRoutingLevel] > $level} {
        lappend found [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# Boxes that cover box less window
proc eco_box_minus {box window} {
  lassign $box x1 y1 x2 y2
  lassign $window u1 v1 u2 v2
  if {$u1 >= $x2 || $u2 <= $x1 || $v1 >= $y2 || $v2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$v1 > $y1} { lappend pieces [list $x1 $y1 $x2 $v1] }
  if {$v2 < $y2} { lappend pieces [list $x1 $v2 $x2 $y2] }
  set w1 [expr {max($v1, $y1)}]
  set w2 [expr {min($v2, $y2)}]
  if {$u1 > $x1} { lappend pieces [list $x1 $w1 $u1 $w2] }
  if {$u2 < $x2} { lappend pieces [list $u2 $w1 $x2 $w2] }
  return $pieces
}

# Holds the given nets as special nets, which the detailed router leaves
# alone, and returns those it changed.
proc eco_hold {nets} {
  set held {}
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

# Routes the nets that a metal-only change touched on top_layer and below,
# and keeps every other wire as it is. Every other net is held while the
# detailed router runs, because with guides alone it moved neighbours and
# took the layers above for the change. A touched net with wire above
# top_layer would be routed anew below it, so it waits for a second pass of
# its own, with the layers above blocked but for windows over its own
# shapes there. A check of the whole layout follows, and the stage fails on
# any violation. Sets what eco_strip sets, and ::eco_upper.
proc eco_route_metal {name top_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set report_dir $::report_dir
  eco_strip

  # The shapes above are read before the global router ends its round,
  # which takes parts of the touched nets' wires off.
  set level [[$tech findLayer $top_layer] getRoutingLevel]
  set ::eco_upper {}
  set upper_shapes [dict create]
  dict for {net_name net} $::eco_touched {
    set shapes [eco_upper_shapes $net $level]
    if {[llength $shapes] > 0} {
      lappend ::eco_upper $net
      dict set upper_shapes $net_name $shapes
    }
  }

  global_route -end_incremental -congestion_iterations 0 -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file [file join $report_dir $name.congestion]
  set untouched {}
  foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]]} {
      lappend untouched $net
    }
  }
  puts "eco: [dict size $::eco_touched] nets touched, [llength $::eco_upper] of them with wire above $top_layer"

  # The edge rule and the antenna cure are off as in the functional ECO.
  set_edge_spacing -off
  set held [eco_hold [concat $untouched $::eco_upper]]
  detailed_route -output_drc [file join $report_dir $name.drc] -skip_antennas \
    -bottom_routing_layer $::min_route_layer -top_routing_layer $top_layer
  foreach net $held {
    $net clearSpecial
  }

  if {[llength $::eco_upper] > 0} {
    set touched {}
    dict for {net_name net} $::eco_touched {
      if {$net ni $::eco_upper} {
        lappend touched $net
      }
    }
    set held [eco_hold [concat $untouched $touched]]
    set die [$block getDieArea]
    set bloat 100
    set blocks {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $level
          || [$layer getRoutingLevel] > [[$tech findLayer $::max_route_layer] getRoutingLevel]} {
        continue
      }
      set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
      foreach net $::eco_upper {
        foreach shape [dict get $upper_shapes [$net getName]] {
          lassign $shape layer_name x1 y1 x2 y2
          if {$layer_name ne [$layer getName]} {
            continue
          }
          set window [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
          set pieces {}
          foreach box $boxes {
            set pieces [concat $pieces [eco_box_minus $box $window]]
          }
          set boxes $pieces
        }
      }
      foreach box $boxes {
        lappend blocks [odb::dbObstruction_create $block $layer {*}$box]
      }
    }
    puts "eco: [llength $::eco_upper] nets routed with [llength $blocks] blockages above $top_layer"
    detailed_route -output_drc [file join $report_dir ${name}_upper.drc] -skip_antennas \
      -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer
    foreach obstruction $blocks {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $held {
      $net clearSpecial
    }
  }

  set check_file [file join $report_dir ${name}_check.drc]
  detailed_route -output_drc $check_file -check_only \
    -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer
  set file [open $check_file r]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  if {$violations > 0} {
    error "eco: $violations routing violations are left ($check_file)"
  }
}

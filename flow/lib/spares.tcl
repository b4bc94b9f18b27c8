# =============================================================================
# spares.tcl : spare cell islands for metal-only changes
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# =============================================================================
# Island centres
# =============================================================================

# Candidates lie on the level's island lines. A candidate is kept where rows
# hold the whole island box and no macro or blockage covers it.
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}

proc covered_by_rows {x1 y1 x2 y2} {
  for {set y $y1} {$y < $y2} {incr y [um $::row_height]} {
    set found 0
    foreach box $::rows {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y && [$box yMax] > $y} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc clear_of_keep_outs {x1 y1 x2 y2} {
  foreach box $::keep_outs {
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set islands {}
foreach line $spare_lines {
  lassign $line y pitch x_first x_last
  if {$x_first eq ""} {
    set x_first [expr {double([$core xMin]) / $dbu + $pitch / 2.0}]
    set x_last  [expr {double([$core xMax]) / $dbu}]
  }
  for {set x $x_first} {$x <= $x_last + 1e-6} {set x [expr {$x + $pitch}]} {
    set x1 [um [expr {$x - $spare_island_width / 2.0}]]
    set x2 [um [expr {$x + $spare_island_width / 2.0}]]
    set y1 [um [expr {$y - $spare_island_height / 2.0}]]
    set y2 [um [expr {$y + $spare_island_height / 2.0}]]
    if {[covered_by_rows $x1 $y1 $x2 $y2] && [clear_of_keep_outs $x1 $y1 $x2 $y2]} {
      lappend islands [list $x $y]
    }
  }
}
if {[llength $islands] == 0} {
  error "spares: no island fits the level's island lines"
}

# =============================================================================
# Cells
# =============================================================================

# Spare flops hang on the clock port's net, so the tree gives each one a leaf
# like any register. They stay out of the scan chains, with scan enable, scan
# input and data tied low.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "spares: no net on clock port $spare_clock_port"
}

proc new_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spares: can't create $name"
  }
  return $inst
}

# The island's cells stand in rows of about equal width around its centre.
proc pack {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_count [expr {int(ceil(double($width) / [um $::spare_island_width]))}]
  set row_width [expr {int(ceil(double($width) / $row_count))}]
  set site [um $::site_width]
  set row_pitch [um $::row_height]
  set row_y [expr {[um $y] - $row_count * $row_pitch / 2}]
  set core_y [[$::block getCoreArea] yMin]
  set row_y [expr {$core_y + (($row_y - $core_y) / $row_pitch) * $row_pitch}]
  set left [expr {(([um $x] - $row_width / 2) / $site) * $site}]
  set cursor $left
  foreach inst $insts {
    if {$cursor - $left >= $row_width} {
      set cursor $left
      incr row_y $row_pitch
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
}

# With spare_pack_fixed set, the island's cells stand on the sites of the row
# under them, in the row's orientation, clear of the cells that are already
# fixed (taps, end caps and the islands packed before), and are fixed from
# here, so that legalizing moves the logic around them and not them. Left
# movable, four cells of one top island were legalized 15 um from its centre
# in release 1.3. The tile's islands legalized within 2.84 um of their centres
# and keep the movable packing, so that the tile's layout stays as released.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}

proc row_at {y x} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc blocked {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return [$box xMax]
    }
  }
  return ""
}

# The first placement group whose region holds a point, or NULL
proc region_group {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# The region boxes of every group but one that a box touches
proc foreign_boxes {own x1 y1 x2 y2} {
  set found {}
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || $group eq $own} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend found $box
      }
    }
  }
  return $found
}

proc pack_fixed {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_count [expr {int(ceil(double($width) / [um $::spare_island_width]))}]
  set row_width [expr {int(ceil(double($width) / $row_count))}]
  set site [um $::site_width]
  set row_pitch [um $::row_height]
  set row_y [expr {[um $y] - $row_count * $row_pitch / 2}]
  set core_y [[$::block getCoreArea] yMin]
  set row_y [expr {$core_y + (($row_y - $core_y) / $row_pitch) * $row_pitch}]

  # An island in two overlapping regions (the ring node's and an output
  # band at the top's south-west corner) would be illegal in the one that it
  # does not join, so its rows move north past that region's box.
  set own [region_group [um $x] [um $y]]
  set x1 [expr {[um $x] - $row_width}]
  set x2 [expr {[um $x] + $row_width}]
  for {set tries 0} {$tries < 100} {incr tries} {
    set boxes [foreign_boxes $own $x1 $row_y $x2 [expr {$row_y + ($row_count + 1) * $row_pitch}]]
    if {[llength $boxes] == 0} {
      break
    }
    set top 0
    foreach box $boxes {
      set top [expr {max($top, [$box yMax])}]
    }
    set row_y [expr {$core_y + (($top - $core_y + $row_pitch - 1) / $row_pitch) * $row_pitch}]
  }

  set row [row_at $row_y [um $x]]
  if {$row eq ""} {
    error "spares: no row at [expr {double($row_y) / $::dbu}] um under the island at $x, $y"
  }
  set origin [[$row getBBox] xMin]
  set left [expr {$origin + (([um $x] - $row_width / 2 - $origin) / $site) * $site}]
  set cursor $left
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor - $left >= $row_width} {
      set cursor $left
      incr row_y $row_pitch
      set row [row_at $row_y [um $x]]
      if {$row eq ""} {
        error "spares: no row at [expr {double($row_y) / $::dbu}] um under the island at $x, $y"
      }
    }
    # Past any fixed cell in the way, to the next site
    while {[set end [blocked $cursor $row_y [expr {$cursor + $cell_width}] [expr {$row_y + $row_pitch}]]] ne ""} {
      set cursor [expr {$origin + (($end - $origin + $site - 1) / $site) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    lappend ::fixed_boxes [$inst getBBox]
    incr cursor $cell_width
  }
}

# An island whose centre lies in a placement region joins the region's group,
# because legalizing moves other cells out of a region: at the top the ring
# node's region and the output port registers' band pushed islands 13 um away.
proc join_region {insts x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [um $x] && [um $x] < [$box xMax] && [$box yMin] <= [um $y] && [um $y] < [$box yMax]} {
        foreach inst $insts {
          $group addInst $inst
        }
        return
      }
    }
  }
}

set spare_cells {}
set island_cells {}
set spare_gates {}
set tie_nets {}
set index 0
foreach centre $islands {
  set island [format "spare_i%02d" $index]
  set insts {}

  set tie_lo [new_inst ${island}_tielo $spare_tie_low]
  set tie_hi [new_inst ${island}_tiehi $spare_tie_high]
  set low [odb::dbNet_create $block ${island}_lo]
  [$tie_lo findITerm L] connect $low
  lappend insts $tie_lo $tie_hi
  lappend spare_gates $tie_lo $tie_hi
  lappend tie_nets $low

  foreach {kind master_name count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [new_inst ${island}_${kind}_$n $master_name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend insts $inst
      if {![[$inst getMaster] isSequential]} {
        lappend spare_gates $inst
      }
    }
  }

  if {$spare_pack_fixed} {
    pack_fixed $insts {*}$centre
  } else {
    pack $insts {*}$centre
  }
  join_region $insts {*}$centre
  lappend spare_cells {*}$insts
  lappend island_cells [llength $insts]
  incr index
}

# =============================================================================
# Legal places
# =============================================================================

set packed {}
foreach inst $spare_cells {
  lappend packed [$inst getLocation]
}

global_connect
detailed_placement
check_placement -verbose

# Spares keep their places from here to the end: legalizing may not have
# moved one. Repair may not size, buffer or remove the gates and ties, or
# split the tie nets. The flops stay free, because the tree builder stops at
# a flop that it may not touch.
if {$spare_pack_fixed} {
  foreach inst $spare_cells place $packed {
    if {[$inst getLocation] ne $place} {
      error "spares: legalizing moved [$inst getName] from $place to [$inst getLocation]"
    }
  }
}
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# A fixed spare must also lie wholly in its group's region and touch no other
# region, which the legalizer's own check leaves to sign-off: an island where
# two regions overlapped failed sign-off's placement check.
set region_faults 0
foreach inst $spare_cells {
  set box [$inst getBBox]
  set own [$inst getGroup]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set touches 0
    set inside 0
    foreach area [$region getBoundaries] {
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]
          && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        set touches 1
      }
      if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set inside 1
      }
    }
    if {($group eq $own && !$inside) || ($group ne $own && $touches)} {
      puts "spares: [$inst getName] breaks region [$group getName]"
      incr region_faults
    }
  }
}
if {$region_faults > 0} {
  error "spares: $region_faults region faults of spare cells"
}
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# =============================================================================
# Report
# =============================================================================

set file [open [file join $report_dir spares.rpt] w]
puts $file "island x_um y_um cells"
set index 0
foreach centre $islands count $island_cells {
  puts $file [format "spare_i%02d %.3f %.3f %d" $index {*}$centre $count]
  incr index
}
close $file
puts "SPARES: [llength $islands] islands, [llength $spare_cells] cells"

flow_save

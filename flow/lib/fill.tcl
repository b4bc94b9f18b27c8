# =============================================================================
# fill.tcl : decap cells where switching is densest, then fillers
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The typical corner alone: power ranks the places, and nothing is timed.
flow_load typical

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {int(round($site_width * $dbu))}]
set bin   [expr {int(round($decap_bin * $dbu))}]
set core  [$block getCoreArea]

# =============================================================================
# Switching power by bin
# =============================================================================

# Power at the typical corner, with one activity for all data nets and the
# clocks at their periods
set_power_activity -global -activity $decap_activity
estimate_parasitics -placement

set bins [dict create]
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching
  set box [$inst getBBox]
  set key [list [expr {([$box xCenter] - [$core xMin]) / $bin}] [expr {([$box yCenter] - [$core yMin]) / $bin}]]
  if {[dict exists $bins $key]} {
    dict set bins $key [expr {[dict get $bins $key] + $internal + $switching}]
  } else {
    dict set bins $key [expr {$internal + $switching}]
  }
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $bins]

# =============================================================================
# Free sites by bin
# =============================================================================

# Gaps between placed cells in every row, cut at bin edges and at blockages
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blockages [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

set gaps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edges [list [list [$box xMin] [$box xMin]]]
  if {[dict exists $row_cells $y]} {
    lappend edges {*}[dict get $row_cells $y]
  }
  foreach other $blockages {
    if {[$other yMin] < [$box yMax] && [$other yMax] > $y} {
      lappend edges [list [$other xMin] [$other xMax]]
    }
  }
  lappend edges [list [$box xMax] [$box xMax]]
  set cursor [$box xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$right < [$box xMin] || $left > [$box xMax]} {
      continue
    }
    while {$left - $cursor >= $site} {
      set column [expr {($cursor - [$core xMin]) / $bin}]
      set end [expr {min($left, [$core xMin] + ($column + 1) * $bin)}]
      set key [list $column [expr {($y - [$core yMin]) / $bin}]]
      if {$end - $cursor >= $site} {
        dict lappend gaps $key [list $row $cursor $end]
      }
      set cursor $end
    }
    set cursor [expr {max($cursor, $right)}]
  }
}

# =============================================================================
# Decaps
# =============================================================================

# Hottest bin first, widest cell first, until the level's capacitance stands
set free_width 0
dict for {key list} $gaps {
  foreach gap $list {
    incr free_width [expr {[lindex $gap 2] - [lindex $gap 1]}]
  }
}
set used_width 0
set filled_bins {}
set placed_ff 0.0
set decap_count 0
set counts [dict create]
foreach {key power} $ranked {
  if {$placed_ff >= $decap_target_ff} {
    break
  }
  if {![dict exists $gaps $key]} {
    continue
  }
  lappend filled_bins $key $power
  foreach gap [dict get $gaps $key] {
    lassign $gap row left right
    set y [[$row getBBox] yMin]
    foreach {master_name capacitance} $decap_cells {
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      while {$right - $left >= $width && $placed_ff < $decap_target_ff} {
        set inst [odb::dbInst_create $block $master decap_$decap_count]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + $width}]
        incr used_width $width
        set placed_ff [expr {$placed_ff + $capacitance}]
        dict incr counts $master_name
        incr decap_count
      }
    }
  }
}
if {$placed_ff < $decap_target_ff} {
  error "fill: free sites hold [format %.0f $placed_ff] fF of decap, target $decap_target_ff fF"
}

set file [open [file join $report_dir decap.rpt] w]
puts $file "master count"
dict for {master_name count} $counts {
  puts $file "$master_name $count"
}
puts $file "capacitance_ff [format %.1f $placed_ff]"
puts $file "free_sites_used_pct [format %.1f [expr {100.0 * $used_width / max(1, $free_width)}]]"
puts $file "bins_filled [expr {[llength $filled_bins] / 2}] of [dict size $bins]"
puts $file "bin x_um y_um power_uw"
foreach {key power} [lrange $filled_bins 0 39] {
  lassign $key column row
  puts $file [format "%d,%d %.1f %.1f %.2f" $column $row \
    [expr {([$core xMin] + ($column + 0.5) * $bin) / double($dbu)}] \
    [expr {([$core yMin] + ($row + 0.5) * $bin) / double($dbu)}] [expr {$power * 1e6}]]
}
close $file
puts "FILL: $decap_count decap cells, [format %.1f $placed_ff] fF"

# =============================================================================
# Fillers
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

flow_save

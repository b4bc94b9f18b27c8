# ============================================================================
# floorplan.tcl : render_top outline, macros, regions and blockages
# ============================================================================

set db_block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# ============================================================================
# Tiles
# ============================================================================

# The tile rows are ordered by lane, so lane l of every port stands over
# quarter l of the south edge: ports 0 and 1 in the south row, 2 and 3 north.
set tiles [insts_of $tile_master]
if {[llength $tiles] != $tile_columns * $tile_rows} {
  error "floorplan: [llength $tiles] instances of $tile_master, expected [expr {$tile_columns * $tile_rows}]"
}

set tile_lef [[lindex $tiles 0] getMaster]
set lef_width  [expr {double([$tile_lef getWidth]) / $dbu}]
set lef_height [expr {double([$tile_lef getHeight]) / $dbu}]
if {abs($lef_width - $tile_width) > 0.001 || abs($lef_height - $tile_height) > 0.001} {
  error "floorplan: $tile_master is $lef_width x $lef_height um, setup.tcl sizes the die for $tile_width x $tile_height"
}

set tile_sites {}
foreach tile $tiles {
  set name [$tile getName]
  if {![regexp $tile_index_regexp $name -> port lane]} {
    error "floorplan: no port and lane in tile name $name"
  }
  set column [expr {2 * $lane + $port % 2}]
  set row    [expr {$port / 2}]
  if {[dict exists $tile_sites $column,$row]} {
    error "floorplan: $name and [dict get $tile_sites $column,$row] claim one site"
  }
  dict set tile_sites $column,$row $name

  set x [expr {$side_margin + $column * ($tile_width + $tile_channel_x)}]
  set y [expr {$strip_height + $row * ($tile_height + $tile_channel_y)}]
  fix_macro $tile $x $y R0

  keep_out [expr {$x - $tile_halo}] [expr {$y - $tile_halo}] \
           [expr {$x + $tile_width + $tile_halo}] [expr {$y + $tile_height + $tile_halo}]

  # The top crosses a tile on M6 and M7 only. The bottom micron stays open
  # on M5 for the tile's pins.
  foreach layer_name $tile_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set bottom [expr {$layer_name eq "M5" ? $y + 1.0 : $y}]
    odb::dbObstruction_create $db_block $layer [dbu $x] [dbu $bottom] \
      [dbu [expr {$x + $tile_width}]] [dbu [expr {$y + $tile_height}]]
  }
}

# Rows at the height of a tile row would be cut into pieces between the
# tiles, narrower than a tap distance and left with end caps inside the
# halos. They are removed, so the channels and side margins hold no cells.
# The channel between the two tile rows keeps its rows for repeaters.
foreach row [$db_block getRows] {
  set box [$row getBBox]
  foreach tile_row {0 1} {
    set y [expr {$strip_height + $tile_row * ($tile_height + $tile_channel_y)}]
    if {[$box yMin] < [dbu [expr {$y + $tile_height + $tile_halo}]] && [$box yMax] > [dbu [expr {$y - $tile_halo}]]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# ============================================================================
# SRAMs
# ============================================================================

# Four pairs upright in the centre of the strip. A pair stands back to back
# (pattern memory R0, curve store MY), so its M4 pins face the logic on
# either side.
set patterns [insts_of $pattern_master]
set curves   [insts_of $curve_master]
if {[llength $patterns] != 4 || [llength $curves] != 4} {
  error "floorplan: [llength $patterns] $pattern_master and [llength $curves] $curve_master, expected 4 of each"
}

set pattern_width [expr {double([[[lindex $patterns 0] getMaster] getWidth]) / $dbu}]
set curve_width   [expr {double([[[lindex $curves 0] getMaster] getWidth]) / $dbu}]
set sram_height   [expr {double([[[lindex $patterns 0] getMaster] getHeight]) / $dbu}]
set pair_width    [expr {$pattern_width + $curve_width}]
set pairs_width   [expr {4 * $pair_width + 3 * $sram_pair_gap}]
set pairs_left    [snap [expr {($die_width - $pairs_width) / 2}] $macro_grid_x]
set sram_y        [snap [expr {$strip_height - $sram_halo - $sram_height}] $macro_grid_y]

foreach inst [concat $patterns $curves] {
  if {![regexp $sram_port_regexp [$inst getName] -> port]} {
    error "floorplan: no port index in SRAM name [$inst getName]"
  }
  set x [snap [expr {$pairs_left + $port * ($pair_width + $sram_pair_gap)}] $macro_grid_x]
  if {[[$inst getMaster] getName] eq $pattern_master} {
    fix_macro $inst $x $sram_y R0
  } else {
    fix_macro $inst [expr {$x + $pattern_width}] $sram_y MY
  }
}
foreach port {0 1 2 3} {
  set x [snap [expr {$pairs_left + $port * ($pair_width + $sram_pair_gap)}] $macro_grid_x]
  keep_out [expr {$x - $sram_halo}] [expr {$sram_y - $sram_halo}] \
           [expr {$x + $pair_width + $sram_halo}] [expr {$sram_y + $sram_height + $sram_halo}]
}

# ============================================================================
# Pins
# ============================================================================

source flow/render_top/pins.tcl

# ============================================================================
# Regions
# ============================================================================

proc region {name x1 y1 x2 y2 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Ring node at the west end of the strip
set ring_insts {}
foreach inst [$db_block getInsts] {
  if {[string match $ring_node_pattern [$inst getName]]} {
    lappend ring_insts $inst
  }
}
if {[llength $ring_insts] == 0} {
  error "floorplan: no instance matches the ring node pattern $ring_node_pattern"
}
region ring_node 0 0 $ring_region_width [expr {$strip_height - $tile_halo}] $ring_insts

# Output port registers along the south edge, each in the quarter of its pin.
# A register is found from its pin through at most two buffers or inverters.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set quarter [expr {$die_width / 4.0}]
set quarter_regs {{} {} {} {}}
set missing {}
foreach bterm [$db_block getBTerms] {
  if {![regexp {^out\d_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq ""} {
    lappend missing [$bterm getName]
    continue
  }
  set x [expr {double([[$bterm getBBox] xMin]) / $dbu}]
  set q [expr {min(3, int($x / $quarter))}]
  lset quarter_regs $q [concat [lindex $quarter_regs $q] [list $register]]
}
if {[llength $missing] > 0} {
  error "floorplan: no output port register found behind [llength $missing] pins, first [lindex $missing 0]"
}
for {set q 0} {$q < 4} {incr q} {
  region output_q$q [expr {$q * $quarter}] 0 [expr {($q + 1) * $quarter}] $output_band_height \
    [lsort -unique [lindex $quarter_regs $q]]
}

# The north band is left to the buffers of the scan ports, which repair adds.
# Global placement once put one table loader's registers there, 130 um from
# the rest of its unit. A soft blockage keeps global placement out and lets
# repair place buffers.
set north_y [expr {$die_height - $north_band}]
set north_blockage [odb::dbBlockage_create $db_block 0 [dbu $north_y] [dbu $die_width] [dbu $die_height]]
$north_blockage setSoft

# ============================================================================
# Taps and power grid
# ============================================================================

# Rows are cut two sites wider than the halos, because the end caps snap to
# the site grid and would otherwise stand up to two sites inside a keep-out.
set row_cut_x [expr {max($tile_halo, $sram_halo) + 2 * $site_width}]
set row_cut_y [expr {max($tile_halo, $sram_halo)}]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_cut_x -halo_width_y $row_cut_y

source flow/render_top/pdn.tcl

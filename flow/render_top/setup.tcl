# ============================================================================
# setup.tcl : render_top layout settings
# ============================================================================

# Plain Tcl only: the pin-order generator and the floorplan check read this
# file with tclsh, outside the layout tool.

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}]
}

# ============================================================================
# Grids
# ============================================================================

set site_width          0.054
set row_height          0.270
# Multiple of the site width and of the M5 pitch, so macro pins stay on track
set macro_grid_x        0.432
# Multiple of the row height and of the M4 pitch, for the SRAMs' M4 pins
set macro_grid_y        2.160

# ============================================================================
# Tiles
# ============================================================================

# The tile's outline, from its floorplan. The floorplan stops if the tile's
# LEF differs.
set tile_master         render_tile
set tile_width          72.306
set tile_height         126.360
set tile_columns        8
set tile_rows           2
# The first index in a tile's name is its port, the second its lane. The
# netlist may escape the brackets.
set tile_index_regexp   {\[(\d+)\\?\].*\[(\d+)\\?\]}

# Channels are the specification's limit of 10 um, taken down so that the
# column pitch stays on the macro grid and the row pitch on the rows
set tile_channel_x      [expr {[snap [expr {$tile_width + 10.0}] $macro_grid_x] - $tile_width}]
set tile_channel_y      [snap 10.0 $row_height]
set tile_halo           1.0

# ============================================================================
# Outline
# ============================================================================

# The strip under the tiles holds the top's logic and the SRAMs (42 um tall),
# and the band along the north edge buffers the scan ports. The strip's
# height sets the outline to twice as wide as tall with side margins of 2 um.
set strip_height        [snap 53.5 $row_height]
set north_band          [snap 9.5 $row_height]

set tile_array_width    [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel_x}]
set die_height          [expr {$strip_height + $tile_rows * $tile_height + $tile_channel_y + $north_band}]

# Width is twice the height, less the rounding of the side margins
set side_margin         [snap [expr {($tile_array_width - 2.0 * $die_height) / -2.0}] $macro_grid_x]
set die_width           [snap [expr {$tile_array_width + 2.0 * $side_margin}] $site_width]
set die_area            [list 0 0 $die_width $die_height]
set core_area           $die_area

set aspect_target       2.0
set aspect_tolerance    0.01

# ============================================================================
# Strip
# ============================================================================

set pattern_master      fakeram_256x64
set curve_master        fakeram7_256x32
set sram_port_regexp    {\[(\d+)\\?\]}
set sram_halo           1.0
# Gap between SRAM pairs, where the pins of two pairs face one logic channel.
# At 15 um the gap between pairs 3 and 4 took 2,678 crossing nets on 2,745
# tracks in a layout of release 1.3, and global routing overflowed there.
set sram_pair_gap       [snap 20.0 $macro_grid_x]

set ring_node_pattern   {u_ring*}
set ring_region_width   40.0
set output_band_height  [snap 5.4 $row_height]

# ============================================================================
# Pins
# ============================================================================

set pin_order_file      flow/render_top/pin_order.csv
set pin_layer_south     M5
set pin_layer_north     M5
set pin_layer_west      M4
set pin_length          0.480

# ============================================================================
# Power grid
# ============================================================================

set pdn_rail_width      0.018
# The strip's M5 straps carry the strip's current up to 6 um to an M8 strap
# of their net. At 0.12 um every 10.8 um they dropped 2.27% of VDD there, so
# they take the tile's strap width and pitch.
set pdn_m5_width        0.216
set pdn_m5_pitch        5.4
# The stacks from M8 to M5 leave M6 and M7 pads as tall as the M8 strap, and
# M6 may be at most 0.64 um wide across its direction. At 0.6 um the V6 and
# V7 arrays also get the same rows, so M7 encloses every V7.
set pdn_m8_width        0.600
set pdn_m8_pitch        25.0
set pdn_m9_width        1.600
set pdn_m9_pitch        25.0

# Second M8 set over the strip alone, counted in VDD and VSS pairs
set pdn_strip_m8_pitch  12.5
set pdn_strip_m8_count  [expr {int(($strip_height - $pdn_strip_m8_pitch / 4) / $pdn_strip_m8_pitch)}]

# The kit leaves M8 and M9 without resistance, in ohm per square
set pdn_m8_resistance   8.4e-3
set pdn_m9_resistance   8.9e-3

# ============================================================================
# Spares
# ============================================================================

# Island lines where the top's logic lies: y, pitch, first and last x. Three
# lines in the strip (the lowest runs under the SRAMs, the others stop at
# their sides) and one in the channel between the tile rows. Candidates over
# a macro are dropped. The gaps between SRAM pairs are filled to over 90%
# with the memories' own logic, and an island there left the router unable
# to close the wires above them. The north band holds only the buffers of
# the scan ports, no gate or register. Neither gets an island, and their rows
# are left out of the spread.
set spare_lines {
  {3.780   54.000  27.000  621.000}
  {20.000  54.000  22.000  238.000}
  {20.000  54.000  413.000 629.000}
  {40.000  54.000  22.000  238.000}
  {40.000  54.000  413.000 629.000}
  {184.815 54.000  27.000  621.000}
}

# The top's islands are fixed before legalizing, which moves the logic
# around them: left movable, one island in the ring node's region was pulled
# 15 um apart in release 1.3's first layout (Specification, section 14.6).
set spare_pack_fixed    1

# Islands that the lines keep, the spread limit in um and the areas whose
# rows get no island, as checked
set spare_islands       44
set spare_max_distance  33.0
set spare_bare_areas    {
  {270.456 7.560 290.304 52.380}
  {315.384 7.560 335.232 52.380}
  {360.312 7.560 380.160 52.380}
  {0.000 317.250 651.186 325.620}
}

# ============================================================================
# Decoupling
# ============================================================================

# Decap: twice the switched capacitance per cycle of the top's own cells,
# 21.2 pF from release 1.2's 11.05 mW of dynamic power at 0.70 V and
# 1.0625 GHz. The tiles hold their own, and the SRAMs' is their makers'.
set decap_target_ff   42500.0

# ============================================================================
# Placement and routing
# ============================================================================

set min_route_layer     M2
set max_route_layer     M7
set clock_route_layer   M5
# No top wire below M6 over a tile
set tile_blocked_layers {M1 M2 M3 M4 M5}
set tap_distance        25.0
set place_density       0.60
set max_utilization     0.70
set setup_margin        0
# Hold is repaired to 25 ps before routing. With clock gates in the table
# loaders, scan hops into the gated branches lost 13 ps of hold from the
# estimate to the final extraction.
set hold_margin         25
# Threshold swaps after routing: the setup slack they aim at on the flow's
# extraction, the hold slack below which no swap may go, and their rounds
set eco_setup_target    10
set eco_hold_floor      8
set eco_rounds          3

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 63 pass two tile chains each and then top pixel flops, 64 to
# 70 hold the rest of the top's pixel flops and 71 its ring flops. The tile
# chain length is the tile's longest chain.
set scan_tile_chains    {0 63}
set scan_pixel_chains   {64 70}
set scan_ring_chains    {71 71}
set scan_max_length     1500
set tile_chain_length   655
set sync_first_pattern  {*meta*}

# ============================================================================
# Clock tree
# ============================================================================

# LVT buffers, so the tree adds no SLVT cells. The skew bound is the
# specification's limit for registers on port paths.
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_buffer           BUFx4_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_max_skew         30

# Scan enable tree: leaf bin in um and most loads of one buffer
set scan_enable_bin           40.0
set scan_enable_fanout        32
set scan_enable_leaf_buffer   BUFx4_ASAP7_75t_L
set scan_enable_middle_buffer BUFx12f_ASAP7_75t_L
set scan_enable_root_buffer   BUFx16f_ASAP7_75t_L

# Hold at the SRAM pins: the specification's hold uncertainty, which the
# margin there replaces, and the margin above it, in ps
set hold_uncertainty       8
set sram_hold_margin       50

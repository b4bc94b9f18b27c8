# =============================================================================
# floorplan.tcl : render_tile die, pins, taps and power grid
# =============================================================================

# =============================================================================
# Die and core
# =============================================================================

# Core size, from the first synthesis: 4,200 um2 of cells, plus 353 um2 for
# 4,837 flops swapped to scan, plus 10% for the tree, buffers and repair, plus
# 34 um2 of taps, is 5,042 um2, and over 58% a core of 8,690 um2. The core keeps
# the plan's 64 x 113 proportion in whole sites and pairs of rows.
set core_width  70.146
set core_height 124.20

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source [file join $platform openRoad make_tracks.tcl]

# =============================================================================
# Pins
# =============================================================================

# Every pin is on the south edge on M5. The clock sits at the centre under the
# middle of the tree. Table and position inputs take the west half, in the
# order in which the data is used, and the pixel and scan outputs the east.
proc spread_pins {ports x_start x_end} {
  set count [llength $ports]
  set step [expr {($x_end - $x_start) / max($count, 1)}]
  set x [expr {$x_start + $step / 2}]
  foreach port $ports {
    place_pin -pin_name [get_name $port] -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set west_ports [concat \
  [get_ports scan_in*] [get_ports scan_en] \
  [get_ports cfg_write] [get_ports cfg_addr*] [get_ports cfg_data*] \
  [get_ports rst] [get_ports in_index*] [get_ports in_x*] [get_ports in_y*]]
set east_ports [concat [get_ports out_pixel*] [get_ports scan_out*]]

set centre [expr {$die_width / 2}]
spread_pins $west_ports 2.0 [expr {$centre - 1.0}]
place_pin -pin_name pix_clk -layer M5 -location [list $centre 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
spread_pins $east_ports [expr {$centre + 1.0}] [expr {$die_width - 2.0}]

# =============================================================================
# Taps
# =============================================================================

# Taps every 25 um in each row keep every cell within the kit's 30 um.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# =============================================================================
# Power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails over every cell row, M5 straps as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

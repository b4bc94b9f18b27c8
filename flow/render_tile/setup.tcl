# =============================================================================
# setup.tcl : render_tile flow settings
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# Core and die in um; floorplan.tcl derives the core size.
set target_utilization 0.58
set core_margin        1.08

# Power straps on M5, fed by the top's stacked vias about every 25 um along
# each strap. At 12 mW over 7,250 um2 (2.6 uA/um2), a 0.216 um strap every
# 5.4 um (2.1 ohm/um) drops about 2.3 mV over a 25 um span, 0.4% of 0.63 V,
# and the M1 and M2 rails between straps add under 0.2 mV.
set strap_width   0.216
set strap_spacing 0.096
set strap_pitch   5.4
set tap_distance  25

# =============================================================================
# Scan
# =============================================================================

set scan_chains {pix_clk 8}

# =============================================================================
# Spares
# =============================================================================

# Six lines of four islands over the core: y, pitch
set spare_lines {
  {11.430 17.5365}
  {32.130 17.5365}
  {52.830 17.5365}
  {73.530 17.5365}
  {94.230 17.5365}
  {114.930 17.5365}
}

# Islands that the lines keep, the spread limit in um and the areas whose
# rows get no island, as checked
set spare_islands      24
set spare_max_distance 15.0
set spare_bare_areas   {}

# =============================================================================
# Decoupling
# =============================================================================

# Decap: twice the switched capacitance per cycle, 13.3 pF from release
# 1.2's 6.91 mW of dynamic power at 0.70 V and 1.0625 GHz
set decap_target_ff   26500.0

# =============================================================================
# Placement and repair
# =============================================================================

set place_density 0.68
# Setup is repaired to 10 ps, because the flow's extraction reads the tile's
# wires about 10 ps slower than sign-off's, and margin below release 1.0's
# +24.4 ps is not wanted.
set setup_margin  10
# Hold is repaired to 20 ps before routing, because extraction takes up to
# 20 ps off the fast corner's hold slack on scan paths between the gated
# banks and the free-running tree.
set hold_margin   20

# =============================================================================
# Routing
# =============================================================================

set min_route_layer   M2
set max_route_layer   M5
set clock_route_layer M5

# =============================================================================
# setup.tcl : tile settings with a signal layer above M5
# =============================================================================

set target_utilization 0.58
set tap_distance       25
set scan_chains        {pix_clk 8}
set min_route_layer    M2
set max_route_layer    M6
set clock_route_layer  M5
set spare_islands      24
set spare_max_distance 15.0
set spare_bare_areas   {}

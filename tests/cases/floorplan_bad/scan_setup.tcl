# =============================================================================
# scan_setup.tcl : top settings cut down to four scan chains
# =============================================================================

source flow/render_top/setup.tcl

set scan_tile_chains  {0 0}
set scan_pixel_chains {1 2}
set scan_ring_chains  {3 3}

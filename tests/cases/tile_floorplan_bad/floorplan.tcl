# =============================================================================
# floorplan.tcl : tile floorplan with a pin on M6
# =============================================================================

set core_width  10.8
set core_height 0.54

place_pin -pin_name in_x -layer M5 -location {2.0 0}
place_pin -pin_name out_pixel -layer M6 -location {8.0 0}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R

# ============================================================================
# pdn.tcl : render_top power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Mesh and rails
# ============================================================================

# M6 and M7 carry no straps, so they stay free for the wires that cross the
# tiles. The M5 straps stand only in the strip and the channels.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $pdn_m9_pitch -offset [expr {$pdn_m9_pitch / 4}]

# The strip's thin M5 straps carried some rows up to 19 um to the nearest M8
# strap of their net, for a drop of up to 6.5%. A second set of straps over
# the strip alone brings every strip row within 6.25 um of each net.
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_strip_m8_pitch \
  -offset [expr {$pdn_strip_m8_pitch / 4}] -starts_with POWER -number_of_straps $pdn_strip_m8_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the kit's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macros
# ============================================================================

# Tiles take their supply at the stacks from M8 to their M5 straps
define_pdn_grid -name tiles -macro -cells $tile_master -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

define_pdn_grid -name srams -macro -cells [list $pattern_master $curve_master] \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

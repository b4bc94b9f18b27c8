# =============================================================================
# picture.tcl : small layout picture from a DEF
# =============================================================================

# Run by OpenROAD with QT_QPA_PLATFORM=offscreen; FLOW_DEF names the layout,
# FLOW_PICTURE the PNG.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 480 $::env(FLOW_PICTURE)

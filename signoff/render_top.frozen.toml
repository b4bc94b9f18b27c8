# =============================================================================
# render_top.frozen.toml : metal-only change order against release 1.3
# =============================================================================

# The start is release 1.3's routed top, which make rebuilds and checks
# against run rel-3's GDS digest before the change order starts. The layers
# listed are held as released; the fix routes on M2 to M5 and their vias.
# M1 is not held: its geometry does not change, but the fix's new vias to
# cell pins (VIA12) count as M1 shapes here.
[frozen]
start  = "build/render_top/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change order of release 1.4 on the spare islands of release 1.3's top"

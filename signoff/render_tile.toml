# =============================================================================
# render_tile.toml : sign-off of the pixel-lane tile
# =============================================================================

include = "signoff/render_tile.limits.toml"
design = "designs/render_tile.json"

[files]
synth = "build/synth/render_tile/render_tile.v"
def   = "build/render_tile/final.def"
gds   = "build/render_tile/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/render_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/render_tile.sdc"]
vars = { SDC_MODE = "shift" }

# =============================================================================
# Port budgets
# =============================================================================

# The tile's own budgets, derived from the top's transport in the SDC. They
# are not part of the specification's limits.
[[timing.port]]
name      = ["in_*", "cfg_*", "rst"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["out_*"]
modes      = ["func", "shift"]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["scan*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains by the layout flow"

# =============================================================================
# Power
# =============================================================================

# In the top the tile is fed only where the top's M8 straps (25 um pitch,
# 1.6 um wide, VDD from 6.25 um and VSS from 18.75 um above the top's origin)
# cross the tile's M5 straps (5.4 um pitch from 2.7 um inside the core, VDD
# 0.216 um wide and VSS 0.096 um beyond it). The points are those crossings
# for a tile of the south row, whose origin is 49.95 um up in the top. A
# tile of the north row sees the same pattern 1.6 um higher. The strap drop
# between two stacks therefore counts in the tile's share of the drop.
[power]
sources.VDD = [
  ["M5", 3.888, 7.10], ["M5", 9.288, 7.10], ["M5", 14.688, 7.10], ["M5", 20.088, 7.10], ["M5", 25.488, 7.10], ["M5", 30.888, 7.10], ["M5", 36.288, 7.10], ["M5", 41.688, 7.10], ["M5", 47.088, 7.10], ["M5", 52.488, 7.10], ["M5", 57.888, 7.10],
  ["M5", 3.888, 32.10], ["M5", 9.288, 32.10], ["M5", 14.688, 32.10], ["M5", 20.088, 32.10], ["M5", 25.488, 32.10], ["M5", 30.888, 32.10], ["M5", 36.288, 32.10], ["M5", 41.688, 32.10], ["M5", 47.088, 32.10], ["M5", 52.488, 32.10], ["M5", 57.888, 32.10],
  ["M5", 3.888, 57.10], ["M5", 9.288, 57.10], ["M5", 14.688, 57.10], ["M5", 20.088, 57.10], ["M5", 25.488, 57.10], ["M5", 30.888, 57.10], ["M5", 36.288, 57.10], ["M5", 41.688, 57.10], ["M5", 47.088, 57.10], ["M5", 52.488, 57.10], ["M5", 57.888, 57.10],
  ["M5", 3.888, 82.10], ["M5", 9.288, 82.10], ["M5", 14.688, 82.10], ["M5", 20.088, 82.10], ["M5", 25.488, 82.10], ["M5", 30.888, 82.10], ["M5", 36.288, 82.10], ["M5", 41.688, 82.10], ["M5", 47.088, 82.10], ["M5", 52.488, 82.10], ["M5", 57.888, 82.10],
  ["M5", 3.888, 107.10], ["M5", 9.288, 107.10], ["M5", 14.688, 107.10], ["M5", 20.088, 107.10], ["M5", 25.488, 107.10], ["M5", 30.888, 107.10], ["M5", 36.288, 107.10], ["M5", 41.688, 107.10], ["M5", 47.088, 107.10], ["M5", 52.488, 107.10], ["M5", 57.888, 107.10]
]
sources.VSS = [
  ["M5", 4.200, 19.60], ["M5", 9.600, 19.60], ["M5", 15.000, 19.60], ["M5", 20.400, 19.60], ["M5", 25.800, 19.60], ["M5", 31.200, 19.60], ["M5", 36.600, 19.60], ["M5", 42.000, 19.60], ["M5", 47.400, 19.60], ["M5", 52.800, 19.60], ["M5", 58.200, 19.60],
  ["M5", 4.200, 44.60], ["M5", 9.600, 44.60], ["M5", 15.000, 44.60], ["M5", 20.400, 44.60], ["M5", 25.800, 44.60], ["M5", 31.200, 44.60], ["M5", 36.600, 44.60], ["M5", 42.000, 44.60], ["M5", 47.400, 44.60], ["M5", 52.800, 44.60], ["M5", 58.200, 44.60],
  ["M5", 4.200, 69.60], ["M5", 9.600, 69.60], ["M5", 15.000, 69.60], ["M5", 20.400, 69.60], ["M5", 25.800, 69.60], ["M5", 31.200, 69.60], ["M5", 36.600, 69.60], ["M5", 42.000, 69.60], ["M5", 47.400, 69.60], ["M5", 52.800, 69.60], ["M5", 58.200, 69.60],
  ["M5", 4.200, 94.60], ["M5", 9.600, 94.60], ["M5", 15.000, 94.60], ["M5", 20.400, 94.60], ["M5", 25.800, 94.60], ["M5", 31.200, 94.60], ["M5", 36.600, 94.60], ["M5", 42.000, 94.60], ["M5", 47.400, 94.60], ["M5", 52.800, 94.60], ["M5", 58.200, 94.60]
]

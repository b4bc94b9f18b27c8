# =============================================================================
# render_tile.toml : sign-off of the pixel-lane tile
# =============================================================================

include = ["signoff/render_tile.limits.toml", "signoff/render_tile.power.toml"]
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
# Goals
# =============================================================================

# Pin-to-pin latency of the tile at OBJECTS = 3 (13 + 2 * OBJECTS registers)
[[goal]]
figure = "bench_tile_latency_cycles"
min = 19.0
max = 19.0

# Power on the workload of the tile testbench: release 1.1's 8.48 mW less 10%
[[goal]]
figure = "power_mw"
max = 7.63

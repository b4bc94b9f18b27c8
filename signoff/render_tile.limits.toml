# render_tile: the pixel-lane tile, hardened once and placed sixteen times

kind = "block"
kit = "asap7"
cells = 56000                      # twice the tile's estimate of 28,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"            # 72.306 x 126.360 um outline at 58% utilization, frozen with the RTL
max = 9137.0

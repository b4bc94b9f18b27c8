# render_top: the renderer with its sixteen tiles

kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.5               # pattern memory
fakeram7_256x32 = 0.8              # curve store

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["out*", "link*"]           # pixel outputs and link strobes; the link layer abuts
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["load_axis*"]              # pattern load stream
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring*"]                   # register ring, on ring_clk
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"  # FIGURE pixels_per_cycle from the workload
min = 16.0

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles, pattern read to output port register
max = 31.0

[[goal]]
figure = "die_area_um2"            # 651.186 x 325.620 um outline, 2:1, tiles with 10 um channels
max = 212040.0

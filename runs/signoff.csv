name,figure,value
render_tile,bench_tile_latency_cycles,19
render_tile,cell_area_um2,5074.9
render_tile,core_area_um2,8712.13
render_tile,die_area_um2,9136.59
render_tile,excepted_endpoints,0
render_tile,exceptions,2
render_tile,hold_slack_ns,0.01761
render_tile,period_ns,0.941
render_tile,power_mw,7.09213
render_tile,setup_slack_ns,0.032923
render_tile,synth_cells,30808
render_tile,timed_endpoints,21126
render_tile,wire_length_um,146725
render_top,bench_latency_cycles,24
render_top,bench_pixels_per_cycle,16
render_top,cell_area_um2,11203.6
render_top,core_area_um2,212039
render_top,die_area_um2,212039
render_top,excepted_endpoints,504
render_top,exceptions,10
render_top,hold_slack_ns,0.005726
render_top,max_delays_ns,0.941
render_top,own_power_mw,12.1783
render_top,period_ns,0.941
render_top,power_mw,158.729
render_top,setup_slack_ns,0.005014
render_top,synth_cells,36495
render_top,timed_endpoints,61248
render_top,wire_length_um,924057

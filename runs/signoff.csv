name,figure,value
render_tile,bench_tile_latency_cycles,19
render_tile,cell_area_um2,5031.66
render_tile,core_area_um2,8712.13
render_tile,die_area_um2,9136.59
render_tile,excepted_endpoints,0
render_tile,exceptions,2
render_tile,hold_slack_ns,0.014643
render_tile,period_ns,0.941
render_tile,power_mw,8.47918
render_tile,setup_slack_ns,0.024365
render_tile,synth_cells,31172
render_tile,timed_endpoints,21054
render_tile,wire_length_um,145047

{
  "top": "render_top",
  "files": [
    "rtl/render_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_compositor.sv",
    "rtl/tile_curve.sv",
    "rtl/tile_evaluator.sv",
    "rtl/tile_tables.sv",
    "rtl/render_tile.sv",
    "rtl/curve_store.sv",
    "rtl/pattern_memory.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_circle_terms.sv",
    "rtl/top_gamut.sv",
    "rtl/top_mark_delay.sv",
    "rtl/top_output_registers.sv",
    "rtl/top_priority_sort.sv",
    "rtl/top_raster.sv",
    "rtl/top_registers.sv",
    "rtl/top_reset.sv",
    "rtl/top_ring_access.sv",
    "rtl/top_ring_node.sv",
    "rtl/top_stream_loader.sv",
    "rtl/top_strip_registers.sv",
    "rtl/top_table_loader.sv",
    "rtl/top_tile_feed.sv",
    "rtl/render_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "render_top_tb",
    "files": [
      "tb/render_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=ring,ringloads",
      "+test=pixrst",
      "+test=cdc_write",
      "+test=cdc_read",
      "+test=ringrst",
      "+test=bothrst",
      "+test=edges,circles",
      "+test=raster",
      "+test=geometry",
      "+test=loads,hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/render_model.py",
  "macros": [
    "render_tile",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/render_top/setup.tcl",
    "sdc": [
      "constraints/render_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

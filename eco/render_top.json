{
  "top": "render_top",
  "files": [
    "build/eco/src/rtl/render_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/tile_compositor.sv",
    "build/eco/src/rtl/tile_curve.sv",
    "build/eco/src/rtl/tile_evaluator.sv",
    "build/eco/src/rtl/tile_tables.sv",
    "build/eco/src/rtl/render_tile.sv",
    "build/eco/src/rtl/curve_store.sv",
    "build/eco/src/rtl/pattern_memory.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/top_circle_terms.sv",
    "build/eco/src/rtl/top_gamut.sv",
    "build/eco/src/rtl/top_mark_delay.sv",
    "build/eco/src/rtl/top_output_registers.sv",
    "build/eco/src/rtl/top_priority_sort.sv",
    "build/eco/src/rtl/top_raster.sv",
    "build/eco/src/rtl/top_registers.sv",
    "build/eco/src/rtl/top_reset.sv",
    "build/eco/src/rtl/top_ring_access.sv",
    "build/eco/src/rtl/top_ring_node.sv",
    "build/eco/src/rtl/top_stream_loader.sv",
    "build/eco/src/rtl/top_strip_registers.sv",
    "build/eco/src/rtl/top_table_loader.sv",
    "build/eco/src/rtl/top_tile_feed.sv",
    "build/eco/src/rtl/render_top.sv"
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
      "build/eco/src/tb/render_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=ring",
      "+test=pixrst",
      "+test=cdc_write",
      "+test=cdc_read",
      "+test=ringrst",
      "+test=bothrst",
      "+test=edges",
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

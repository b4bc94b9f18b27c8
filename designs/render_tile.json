{
  "top": "render_tile",
  "files": [
    "rtl/render_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_compositor.sv",
    "rtl/tile_curve.sv",
    "rtl/tile_evaluator.sv",
    "rtl/tile_tables.sv",
    "rtl/render_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "render_tile_tb",
    "files": [
      "tb/render_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=edges",
      "+test=circle",
      "+test=sweep",
      "+test=overlap",
      "+test=curve",
      "+test=reset",
      "+test=motion",
      "+test=segments",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/render_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/render_tile/setup.tcl",
    "sdc": [
      "constraints/render_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_f32_offset.sv",
    "rtl/rtu_f32_step.sv",
    "rtl/rtu_r19_difference.sv",
    "rtl/rtu_r19_product.sv",
    "rtl/rtu_child_test.sv",
    "rtl/rtu_hit_keeper.sv",
    "rtl/rtu_node_buffer.sv",
    "rtl/rtu_ray_file.sv",
    "rtl/rtu_tile_scheduler.sv",
    "rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tile_tb",
    "files": [
      "tb/rtu_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=vectors",
      "+test=buffer_full",
      "+test=latency",
      "+test=updates"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/traversal.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rtu_tile.tcl",
    "sdc": [
      "constraints/rtu_tile_func.sdc",
      "constraints/rtu_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

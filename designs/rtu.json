{
  "top": "rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu.sv",
    "rtl/rtu_attr_table.sv",
    "rtl/rtu_child_test.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_core_ctrl.sv",
    "rtl/rtu_distance_update.sv",
    "rtl/rtu_done_queue.sv",
    "rtl/rtu_east_strip.sv",
    "rtl/rtu_f32_offset.sv",
    "rtl/rtu_f32_step.sv",
    "rtl/rtu_fetch_arbiter.sv",
    "rtl/rtu_hit_keeper.sv",
    "rtl/rtu_intake.sv",
    "rtl/rtu_leaf_queue.sv",
    "rtl/rtu_node_buffer.sv",
    "rtl/rtu_prefix_scan.sv",
    "rtl/rtu_r19_difference.sv",
    "rtl/rtu_r19_product.sv",
    "rtl/rtu_ray_file.sv",
    "rtl/rtu_request_queue.sv",
    "rtl/rtu_ring.sv",
    "rtl/rtu_row_distribution.sv",
    "rtl/rtu_skid_buffer.sv",
    "rtl/rtu_slot_table.sv",
    "rtl/rtu_stack_ctrl.sv",
    "rtl/rtu_stack_ram.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_tile_scheduler.sv",
    "rtl/rtu_west_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=request_stalls",
      "+test=port_stall",
      "+test=leaf_backpressure",
      "+test=stack_edges",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_config",
      "+test=distance_updates",
      "+test=axis_parallel"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/traversal.py",
  "macros": [
    "fakeram_256x64",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rtu.tcl",
    "sdc": [
      "constraints/rtu_func.sdc",
      "constraints/rtu_shift.sdc"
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

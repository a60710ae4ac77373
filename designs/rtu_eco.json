{
  "top": "rtu",
  "files": [
    "build/eco/src/rtl/rtu_pkg.sv",
    "build/eco/src/rtl/rtu.sv",
    "build/eco/src/rtl/rtu_attr_table.sv",
    "build/eco/src/rtl/rtu_child_test.sv",
    "build/eco/src/rtl/rtu_clock_gate.sv",
    "build/eco/src/rtl/rtu_core_ctrl.sv",
    "build/eco/src/rtl/rtu_distance_update.sv",
    "build/eco/src/rtl/rtu_done_queue.sv",
    "build/eco/src/rtl/rtu_east_strip.sv",
    "build/eco/src/rtl/rtu_f32_offset.sv",
    "build/eco/src/rtl/rtu_f32_step.sv",
    "build/eco/src/rtl/rtu_fetch_arbiter.sv",
    "build/eco/src/rtl/rtu_hit_keeper.sv",
    "build/eco/src/rtl/rtu_intake.sv",
    "build/eco/src/rtl/rtu_leaf_queue.sv",
    "build/eco/src/rtl/rtu_node_buffer.sv",
    "build/eco/src/rtl/rtu_prefix_scan.sv",
    "build/eco/src/rtl/rtu_r19_difference.sv",
    "build/eco/src/rtl/rtu_r19_product.sv",
    "build/eco/src/rtl/rtu_ray_file.sv",
    "build/eco/src/rtl/rtu_request_queue.sv",
    "build/eco/src/rtl/rtu_ring.sv",
    "build/eco/src/rtl/rtu_row_distribution.sv",
    "build/eco/src/rtl/rtu_skid_buffer.sv",
    "build/eco/src/rtl/rtu_slot_table.sv",
    "build/eco/src/rtl/rtu_stack_ctrl.sv",
    "build/eco/src/rtl/rtu_stack_ram.sv",
    "build/eco/src/rtl/rtu_sync.sv",
    "build/eco/src/rtl/rtu_tile.sv",
    "build/eco/src/rtl/rtu_tile_scheduler.sv",
    "build/eco/src/rtl/rtu_west_strip.sv"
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
      "build/eco/src/tb/rtu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=basic +cases=build/eco/src/tests/cases",
      "+test=request_stalls +cases=build/eco/src/tests/cases",
      "+test=port_stall +cases=build/eco/src/tests/cases",
      "+test=leaf_backpressure +cases=build/eco/src/tests/cases",
      "+test=stack_edges +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=ring_reset +cases=build/eco/src/tests/cases",
      "+test=ring_config +cases=build/eco/src/tests/cases",
      "+test=distance_updates +cases=build/eco/src/tests/cases",
      "+test=axis_parallel +cases=build/eco/src/tests/cases",
      "+test=east_stalls +cases=build/eco/src/tests/cases"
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

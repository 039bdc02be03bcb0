{
  "top": "oqe_slice",
  "files": [
    "rtl/oqe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_level.sv",
    "rtl/sram_64x256.sv",
    "rtl/slice_setting_register.sv",
    "rtl/slice_ring_node.sv",
    "rtl/slice_resolve_surface.sv",
    "rtl/g1150/slice_reproject.sv",
    "rtl/slice_compare.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_query_surface.sv",
    "rtl/oqe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "oqe_engine_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/spine_reset.sv",
      "rtl/g1150/spine_depth_router.sv",
      "rtl/g1150/spine_query_front.sv",
      "rtl/spine_window.sv",
      "rtl/spine_xbar.sv",
      "rtl/spine_pass_control.sv",
      "rtl/spine_ring_node.sv",
      "rtl/g1150/spine_late_select.sv",
      "rtl/g1150/oqe_spine.sv",
      "rtl/oqe_engine.sv",
      "tb/oqe_tb_pkg.sv",
      "tb/oqe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=large +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset_alone +seed=5",
      "+test=reset_both +seed=6",
      "+test=sweep +reset=core +seed=7",
      "+test=sweep +reset=ring +seed=8",
      "+test=sweep +reset=both +seed=9",
      "+test=reproject +seed=10",
      "+test=frame +seed=11",
      "+test=review +seed=12"
    ],
    "instance": "dut.u_slice_nw"
  },
  "spec": "doc/spec.rst",
  "model": "model/oqe_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g1150/oqe_slice/config.mk",
    "sdc": [
      "constraints/g1150/oqe_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

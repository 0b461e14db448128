{
  "top": "tcu_top",
  "files": [
    "rtl/tcu_slice_pkg.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_reset_sync.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_ring_node.sv",
    "rtl/tcu_sram_256x128.sv",
    "rtl/tcu_sram_256x64.sv",
    "rtl/tcu_summarizer.sv",
    "rtl/tcu_queue_alloc.sv",
    "rtl/tcu_slice_drain.sv",
    "rtl/tcu_slice_regs.sv",
    "rtl/tcu_slice.sv",
    "rtl/tcu_timestamp.sv",
    "rtl/tcu_capture_ctrl.sv",
    "rtl/tcu_drain_engine.sv",
    "rtl/tcu_top_regs.sv",
    "rtl/tcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tcu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tcu_ref_model.sv",
      "tb/tcu_agent.sv",
      "tb/tcu_axis_checker.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=queues +seed=1",
      "+test=queues +seed=2",
      "+test=queues +seed=3",
      "+test=delta +seed=1",
      "+test=trigger +seed=1",
      "+test=drain +seed=1",
      "+test=drain +seed=2",
      "+test=ring +seed=1",
      "+test=resets +seed=1",
      "+test=handshake +seed=1",
      "+test=gaps,window,acknowledge,drain_reset,ring_fields +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "tcu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcu_top/config.mk",
    "sdc": [
      "constraints/tcu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_records_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

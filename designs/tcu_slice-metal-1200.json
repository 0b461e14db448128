{
  "top": "tcu_slice",
  "files": [
    "build/eco-metal/src/rtl/tcu_slice_pkg.sv",
    "build/eco-metal/src/rtl/tcu_sync.sv",
    "build/eco-metal/src/rtl/tcu_reset_sync.sv",
    "build/eco-metal/src/rtl/tcu_clock_gate.sv",
    "build/eco-metal/src/rtl/tcu_ring_node.sv",
    "build/eco-metal/src/rtl/tcu_sram_256x128.sv",
    "build/eco-metal/src/rtl/tcu_sram_256x64.sv",
    "build/eco-metal/src/rtl/tcu_summarizer.sv",
    "build/eco-metal/src/rtl/tcu_queue_alloc.sv",
    "build/eco-metal/src/rtl/tcu_slice_drain.sv",
    "build/eco-metal/src/rtl/tcu_slice_regs.sv",
    "build/eco-metal/src/rtl/tcu_slice.sv"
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
      "build/eco-metal/src/rtl/tcu_timestamp.sv",
      "build/eco-metal/src/rtl/tcu_capture_ctrl.sv",
      "build/eco-metal/src/rtl/tcu_drain_engine.sv",
      "build/eco-metal/src/rtl/tcu_top_regs.sv",
      "build/eco-metal/src/rtl/tcu_top.sv",
      "build/eco-metal/src/tb/models/fakeram_256x128.sv",
      "build/eco-metal/src/tb/models/fakeram_256x64.sv",
      "build/eco-metal/src/tb/tcu_ref_model.sv",
      "build/eco-metal/src/tb/tcu_agent.sv",
      "build/eco-metal/src/tb/tcu_axis_checker.sv",
      "build/eco-metal/src/tb/tcu_tb.sv"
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
      "+test=gaps,window,acknowledge,drain_reset,ring_fields,exclude,exclude_pending,drop_status,drop_saturated +seed=1"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "build/eco-metal/src/doc/interface.rst",
  "model": "build/eco-metal/src/tb/tcu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcu_slice/config.mk",
    "sdc": [
      "constraints/tcu_slice_func.sdc"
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

{
  "top": "ixe_engine",
  "files": [
    "rtl/common/ixe_sram_64x256.sv",
    "rtl/common/ixe_clock_gate.sv",
    "rtl/engine/ixe_fetch.sv",
    "rtl/engine/ixe_window.sv",
    "rtl/engine/ixe_compare.sv",
    "rtl/engine/ixe_compact.sv",
    "rtl/engine/ixe_outq.sv",
    "rtl/engine/ixe_scatter.sv",
    "rtl/engine/ixe_thread_ctl.sv",
    "rtl/engine/ixe_engine_clocks.sv",
    "rtl/engine/ixe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "bench": {
    "top": "tb_macoma_ixe",
    "files": [
      "rtl/common/ixe_sync.sv",
      "rtl/top/ixe_reset_ctl.sv",
      "rtl/top/ixe_cmd_decode.sv",
      "rtl/top/ixe_desc_queue.sv",
      "rtl/top/ixe_dispatch_slice.sv",
      "rtl/top/ixe_completion_arbiter.sv",
      "rtl/top/macoma_ixe.sv",
      "tb/ixe_model_pkg.sv",
      "tb/ixe_agent_pkg.sv",
      "tb/tb_macoma_ixe.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=edges,compare_hold",
      "+test=reuse,end_stall",
      "+test=reset,completion_stall",
      "+test=backpressure,port_drop",
      "+test=stall,queue_head,dense_ends",
      "+test=wake,end_mixes",
      "+test=late_context,errors,limit_lower",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/ixe_engine/setup.tcl",
    "sdc": [
      "constraints/ixe_engine.func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ixe_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_compares_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ogma_txs",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/mem_2p_128x64.sv",
    "rtl/mem_1p_128x64.sv",
    "rtl/mem_2p_32x46.sv",
    "rtl/mem_1p_32x46.sv",
    "rtl/act_intake.sv",
    "rtl/grant_if.sv",
    "rtl/feedback.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/timebase.sv",
    "rtl/refill.sv",
    "rtl/node_cache.sv",
    "rtl/root.sv",
    "rtl/vp_pass.sv",
    "rtl/tenant_pass.sv",
    "rtl/queue_pass.sv",
    "rtl/sweep.sv",
    "rtl/service.sv",
    "rtl/ogma_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/ogma_tb_pkg.sv",
      "tb/port_model.sv",
      "tb/queue_manager.sv",
      "tb/fetch_engine.sv",
      "tb/register_master.sv",
      "model/ogma_txs_model.sv",
      "tb/tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fairness",
      "+test=shaping",
      "+test=committed",
      "+test=activation",
      "+test=inflight",
      "+test=lengths",
      "+test=registers",
      "+test=core_reset",
      "+test=register_reset",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ogma_txs_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ogma_txs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
